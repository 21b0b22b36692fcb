"""Top GDS without the tile-edge diodes"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS without the diodes that the flow placed beside the tiles")
parser.add_argument("gds")
parser.add_argument("def_file", metavar="def")
parser.add_argument("output")
parser.add_argument("--top", default="hussar_mgm")
parser.add_argument("--cell", default="sg13g2_antennanp")
parser.add_argument("--prefix", default="tile_antenna_")
arguments = parser.parse_args()

# Collect the diodes' origins from the DEF
pattern = re.compile(
    r"^\s*-\s+(" + re.escape(arguments.prefix) + r"\d+)\s+" + re.escape(arguments.cell)
    + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = None
origins = {}
with open(arguments.def_file) as lines:
    for line in lines:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match:
            origins[(int(match.group(2)), int(match.group(3)))] = match.group(1)
if units is None or not origins:
    sys.exit(f"drop_diodes: no units or no {arguments.prefix}* instances in {arguments.def_file}")
print(f"drop_diodes: {len(origins)} {arguments.prefix}* diodes in the DEF")

# Read the layout
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
diode = layout.cell(arguments.cell)
if top is None or diode is None:
    sys.exit(f"drop_diodes: no cell {arguments.top} or {arguments.cell} in {arguments.gds}")

# Use the cell boundary, whose lower left corner is the DEF origin in every orientation
boundary = diode.bbox_per_layer(layout.layer(189, 4))
if boundary.empty():
    sys.exit(f"drop_diodes: {arguments.cell} has no boundary on 189/4")
scale = units * layout.dbu

# Delete the matching instances of the top cell
doomed = []
kept = 0
for instance in top.each_inst():
    if instance.cell_index != diode.cell_index():
        continue
    if instance.is_regular_array():
        sys.exit("drop_diodes: diode arrays are not handled")
    corner = boundary.transformed(instance.cplx_trans).p1
    key = (round(corner.x * scale), round(corner.y * scale))
    if key in origins:
        doomed.append(instance)
        del origins[key]
    else:
        kept += 1
for instance in doomed:
    instance.delete()
print(f"drop_diodes: deleted {len(doomed)} diodes, kept {kept} other {arguments.cell} instances")
if origins:
    sys.exit(f"drop_diodes: {len(origins)} diodes of the DEF not found in the GDS, such as {next(iter(origins.values()))}")

layout.write(arguments.output)
print(f"drop_diodes: wrote {arguments.output}")
