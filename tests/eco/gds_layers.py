#!/usr/bin/env python3
# Layer digests of a GDS, and their comparison
#
# A digest covers every shape of one layer in every cell, cell by cell, and
# every placement of a cell that draws on the layer, so a via or a cell moved
# changes the layers that it draws on. The GDS's time stamps are left out, so
# two streams of the same layout match. The base layers are digested together
# as the placement.

import argparse
import hashlib
import sys
from pathlib import Path

import klayout.db as kdb

PLACEMENT = "placement"


def digests(path, wiring):
    layout = kdb.Layout()
    layout.read(str(path))
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    layer_names = {index: "{0.layer}/{0.datatype}".format(layout.get_info(index)) for index in layout.layer_indexes()}

    # Gather each cell's shapes by layer and its instances by child cell
    shapes = {}
    children = {}
    own_layers = {}
    for cell in cells:
        own = {}
        for index, name in layer_names.items():
            listed = sorted(str(shape) for shape in cell.shapes(index).each())
            if listed:
                own[name] = "\n".join(listed)
        shapes[cell.name] = own
        grouped = {}
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index).name
            grouped.setdefault(child, []).append(f"{instance.dcplx_trans} {instance.na} {instance.nb} {instance.da} {instance.db}")
        children[cell.name] = {child: (len(places), "\n".join(sorted(places))) for child, places in grouped.items()}
        own_layers[cell.name] = set(own)

    # Find the layers that each cell draws on, its children included
    reach = {}
    def layers_of(name):
        if name not in reach:
            found = set(own_layers[name])
            for child in children[name]:
                found |= layers_of(child)
            reach[name] = found
        return reach[name]
    for cell in cells:
        layers_of(cell.name)

    # Digest each layer, and the base layers together as the placement
    result = {}
    counts = {}
    groups = {name: {name} for name in layer_names.values()}
    groups[PLACEMENT] = {name for name in layer_names.values() if name not in wiring}
    for group, members in groups.items():
        digest = hashlib.sha256()
        count = 0
        for cell in cells:
            for name in sorted(members & set(shapes[cell.name])):
                digest.update(f"cell {cell.name} layer {name}\n".encode())
                digest.update(shapes[cell.name][name].encode())
                count += shapes[cell.name][name].count("\n") + 1
            for child in sorted(children[cell.name]):
                if members & reach[child]:
                    number, places = children[cell.name][child]
                    digest.update(f"cell {cell.name} child {child}\n".encode())
                    digest.update(places.encode())
                    count += number
        result[group] = digest.hexdigest()
        counts[group] = count
    top = [cell.name for cell in layout.top_cells()]
    return result, counts, top


def drawn_difference(path, reference, name, window):
    """Area in um2 of the XOR of one layer's merged drawing inside a window."""
    number, datatype = (int(value) for value in name.split("/"))
    regions = []
    for source in (path, reference):
        layout = kdb.Layout()
        options = kdb.LoadLayoutOptions()
        layout.read(str(source), options)
        index = layout.find_layer(number, datatype)
        top = layout.top_cells()[0]
        region = kdb.Region()
        if index is not None:
            box = window.to_itype(layout.dbu)
            region = kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
        regions.append((region.merged(), layout.dbu))
    (first, dbu), (second, _) = regions
    return name, (first ^ second).area() * dbu * dbu


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}: unreadable line: {line}")
        table[fields[0]] = (fields[1], int(fields[2]))
    if not table:
        raise ValueError(f"{path}: no layer digest")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--write", help="write the digests to this table")
    parser.add_argument("--compare", help="compare with this table")
    parser.add_argument("--names", required=True,
                        help="names of the wiring layers: a file of 'NUMBER/TYPE NAME' lines")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ")
    parser.add_argument("--expect-same", action="store_true", help="fail on any difference")
    parser.add_argument("--report", help="write the changed layers here")
    parser.add_argument("--against", help="the reference GDS, for the drawn comparison of changed layers")
    parser.add_argument("--window", help="file whose 'window X1 Y1 X2 Y2' line (um) bounds every change")
    arguments = parser.parse_args()

    names = {}
    if arguments.names:
        for line in Path(arguments.names).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                number, name = line.split()
                names[number] = name

    print(f"layers: reading {arguments.gds}")
    wiring = {number for number, name in names.items()}
    if not wiring:
        print("layers: ERROR no layer names, so the base layers cannot be told from the wiring")
        return 1
    result, counts, top = digests(arguments.gds, wiring)
    print(f"layers: {len(result) - 1} layers and the placement, top cell {' '.join(top)}")

    if arguments.write:
        with open(arguments.write, "w") as table:
            table.write(f"# Layer digests of {Path(arguments.gds).name}, written by tests/eco/gds_layers.py\n")
            for name in sorted(result):
                table.write(f"{name} {result[name]} {counts[name]}\n")
        print(f"layers: wrote {arguments.write}")

    if not arguments.compare:
        return 0

    reference = read_table(arguments.compare)
    changed = []
    for name in sorted(set(reference) | set(result)):
        before = reference.get(name, ("absent", 0))
        after = (result[name], counts[name]) if name in result else ("absent", 0)
        if before[0] != after[0]:
            changed.append((name, before[1], after[1]))
    label = lambda name: f"{name} ({names[name]})" if name in names else name
    lines = [f"{label(name)}: {before} shapes before, {after} after" for name, before, after in changed]
    for line in lines:
        print(f"layers: changed {line}")
    print(f"layers: {len(changed)} of {len(set(reference) | set(result))} layers differ from {arguments.compare}")
    if arguments.report:
        Path(arguments.report).write_text("".join(f"{line}\n" for line in lines))

    # Compare the drawing of each changed layer inside the window of the change
    if arguments.against and arguments.window and changed:
        box = None
        for line in Path(arguments.window).read_text().splitlines():
            if line.startswith("window "):
                box = [float(value) for value in line.split()[1:5]]
        if box is None:
            print(f"layers: ERROR no window line in {arguments.window}")
            return 1
        margin = 5.0
        window = kdb.DBox(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        drawn = [drawn_difference(arguments.gds, arguments.against, name, window) for name, _, _ in changed
                 if name != PLACEMENT]
        for name, area in drawn:
            state = "drawn the same" if area == 0 else f"drawn differently over {area:.3f} um2"
            print(f"layers: inside the window, {label(name)} is {state}")
            lines.append(f"{label(name)}: inside the window {state}")
        if arguments.report:
            Path(arguments.report).write_text("".join(f"{line}\n" for line in lines))

    failed = False
    held = {number for number, name in names.items() if name in arguments.held}
    missing = set(arguments.held) - set(names.values())
    if missing:
        print(f"layers: ERROR no layer number for {' '.join(sorted(missing))}")
        failed = True
    for name, _, _ in changed:
        if name in held or name == PLACEMENT:
            print(f"layers: ERROR {label(name)} must not change")
            failed = True
    if arguments.expect_same and changed:
        print("layers: ERROR the GDS differs from the reference")
        failed = True
    print("layers: FAIL" if failed else "layers: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
