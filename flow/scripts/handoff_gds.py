# Hand-off GDS check

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"^MACRO %s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.M | re.S)
    if not match:
        raise ValueError("no SIZE of macro %s in %s" % (macro, path))
    return float(match.group(1)), float(match.group(2))


def shape_count(layout, cell):
    # Count the cell's own shapes and instances, without descending, which
    # takes minutes at the top and tells two routed copies apart as well.
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes + cell.child_instances()


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--block", help="GDS and cell of a block that must be placed inside, as FILE:CELL")
parser.add_argument("--instances", type=int, default=0, help="copies of the block")
parser.add_argument("--macros", default="", help="cell name pattern and count of other macros, as PATTERN:COUNT")
args = parser.parse_args()
faults = []

# Read the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.cell)
if top is None:
    print("gds: ERROR no cell %s in %s" % (args.cell, args.gds))
    sys.exit(1)
top_cells = [cell.name for cell in layout.top_cells()]
print("gds: %s, top cells %s" % (args.gds, " ".join(top_cells)))
if top_cells != [args.cell]:
    faults.append("top cells are %s, not %s alone" % (top_cells, args.cell))

# Compare the outline with the abstract
width = top.bbox().width() * layout.dbu
height = top.bbox().height() * layout.dbu
lef_width, lef_height = lef_size(args.lef, args.cell)
print("gds: %s is %.3f x %.3f um, the LEF says %.3f x %.3f um" % (args.cell, width, height, lef_width, lef_height))
if abs(width - lef_width) > 0.01 or abs(height - lef_height) > 0.01:
    faults.append("outline differs from the LEF")

# Count the placed copies of a block and compare them with its own GDS
if args.block:
    block_gds, block_name = args.block.split(":")
    inner = layout.cell(block_name)
    if inner is None or inner.is_empty():
        faults.append("no cell %s with content in %s" % (block_name, args.gds))
    else:
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == block_name)
        inner_shapes = shape_count(layout, inner)
        print("gds: %d copies of %s, %d shapes and instances each" % (copies, block_name, inner_shapes))
        if copies != args.instances:
            faults.append("%d copies of %s, expected %d" % (copies, block_name, args.instances))
        own = db.Layout()
        own.read(block_gds)
        own_cell = own.cell(block_name)
        own_shapes = shape_count(own, own_cell) if own_cell else -1
        print("gds: %s in %s has %d shapes and instances" % (block_name, block_gds, own_shapes))
        if own_shapes != inner_shapes:
            faults.append("%s inside differs from %s" % (block_name, block_gds))

# Count the other macros
if args.macros:
    pattern, count = args.macros.split(":")
    found = sum(1 for instance in top.each_inst() if re.fullmatch(pattern, instance.cell.name))
    print("gds: %d instances of %s" % (found, pattern))
    if found != int(count):
        faults.append("%d instances of %s, expected %s" % (found, pattern, count))

for fault in faults:
    print("gds: ERROR " + fault)
print("gds: %s %s" % (args.cell, "FAIL" if faults else "ok"))
sys.exit(1 if faults else 0)
