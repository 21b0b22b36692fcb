#!/usr/bin/env python3
# Cell density by channel of the top

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    ("capture", r"^u_(rb_(left|up|upleft|upright)\.(entry_[01]|g_pair)|census_feeder\.(flush|input)_(left|right))\["),
    ("broadcast", r"^u_cost_unit\.(cost_data|cost_valid|cfg_p1|cfg_p2|ctl_chunk|ctl_first_col|ctl_last_col|ctl_first_row)\b"),
    ("census", r"^u_census_feeder\."),
    ("cost", r"^u_cost_unit\."),
    ("sequencer", r"^u_sequencer\."),
    ("rb_left", r"^u_rb_left\."),
    ("rb_up", r"^u_rb_up\."),
    ("rb_upleft", r"^u_rb_upleft\."),
    ("rb_upright", r"^u_rb_upright\."),
    ("selector", r"^u_selector\."),
    ("config", r"^u_(config_ring|config_sync|core_reset_sync|ring_reset_sync)\."),
    ("clock", r"^(clkbuf|clkload|cts_|sram_clock|delaybuf)"),
    ("antenna", r"^(ANTENNA|tile_antenna)"),
    ("spare", r"^spare_"),
    ("tie", r"^(TIEHI|TIELO|tie)"),
    ("repair", r"^(rebuffer|split|input|output|wire|max_cap|max_length|hold|place|fanout|load_slew|gate|buffer|clone)"),
]
SKIP = re.compile(r"^sg13g2_(fill|decap|tapcell|filler)|^sg13g2_fill")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                text = ""
                for line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    text += line
                    if not line.rstrip().endswith(";"):
                        continue
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     text.replace("\n", " "))
                    if not match:
                        if "UNPLACED" in text:
                            sys.exit("channels: ERROR unplaced component in %s: %s" % (path, text.split()[1]))
                        sys.exit("channels: ERROR cannot parse component: %s" % text.strip()[:120])
                    name, master, _, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
                    text = ""
    if die is None or not components:
        sys.exit("channels: ERROR no die area or no components in %s" % path)
    return die, components


def unit_of(name, master):
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master.startswith("sg13g2_tie"):
        return "tie"
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
    sram_lefs = glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                       "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x*_c2_bm_bist.lef"))
    lefs = glob.glob(os.path.join(platform, "lef", "sg13g2_stdcell.lef")) + sram_lefs + args.lef
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit("channels: ERROR missing LEF %s" % path)
    sizes = read_sizes(lefs)
    if "mgm_tile" not in sizes:
        sys.exit("channels: ERROR no mgm_tile abstract among the LEFs (give --lef)")
    print("channels: reading %s" % args.def_path, flush=True)
    die, components = read_def(args.def_path)

    # Find the macros
    macros = {}
    for name, master, x, y, orient in components:
        if master == "mgm_tile" or master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            macros[name] = (x, y, x + width, y + height)
    columns = []
    for path in ("left", "up", "upleft", "upright"):
        try:
            tile = macros["u_tile_" + path]
            srams = [macros["u_rb_%s.u_sram_%d.u_macro" % (path, index)] for index in range(3)]
        except KeyError as error:
            sys.exit("channels: ERROR macro %s not found" % error)
        columns.append((path, tile, srams))
    lines = [box for name, box in macros.items() if name.startswith("u_census_feeder")]
    if len(lines) != 2:
        sys.exit("channels: ERROR expected two line-buffer SRAMs, found %d" % len(lines))

    # Channels of each column, then the bands
    rects = []
    for path, tile, (sram0, sram1, sram2) in columns:
        x0, x1 = min(sram0[0], tile[0]), max(sram0[2], tile[2])
        rects.append(("south " + path, (x0, sram0[3], x1, tile[1])))
        rects.append(("spine " + path, (x0, tile[3], x1, sram1[1])))
        rects.append(("strip " + path, (x0, sram1[3], x1, sram2[1])))
    for (west, west_tile, west_srams), (east, east_tile, east_srams) in zip(columns, columns[1:]):
        x0 = max(west_tile[2], west_srams[0][2])
        x1 = min(east_tile[0], east_srams[0][0])
        rects.append(("gap %s" % east, (x0, min(s[1] for s in west_srams), x1, max(s[3] for s in west_srams))))
    band_x0 = min(min(tile[0], srams[0][0]) for _, tile, srams in columns)
    band_x1 = max(max(tile[2], srams[0][2]) for _, tile, srams in columns)
    line_x1 = max(box[2] for box in lines)
    low, high = sorted(lines, key=lambda box: box[1])
    rects.append(("west band", (die[0], low[3], line_x1, high[1])))
    rects.append(("feeder channel", (line_x1, die[1], band_x0, die[3])))
    rects.append(("east band", (band_x1, die[1], die[2], die[3])))

    # Sort every standard cell into a channel
    cells = defaultdict(Counter)
    area = defaultdict(Counter)
    for name, master, x, y, orient in components:
        if name in macros or SKIP.search(master):
            continue
        if master not in sizes:
            sys.exit("channels: ERROR no size for master %s" % master)
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        where = "elsewhere"
        for label, (x0, y0, x1, y1) in rects:
            if x0 <= cx < x1 and y0 <= cy < y1:
                where = label
                break
        unit = unit_of(name, master)
        cells[where][unit] += 1
        area[where][unit] += width * height

    out = []
    out.append("die %.2f x %.2f um" % (die[2] - die[0], die[3] - die[1]))
    out.append("%-16s %9s %9s %7s %10s %7s  %s" % ("channel", "width", "height", "cells", "cell um2", "density", "largest units (um2)"))
    groups = defaultdict(list)
    for label, rect in rects:
        groups[label.split()[0] if label.split()[0] in ("south", "spine", "strip") else label].append((label, rect))
    total_cells = total_area = 0
    for label, rect in rects + [("elsewhere", None)]:
        if label not in cells and rect is None:
            continue
        count = sum(cells[label].values())
        used = sum(area[label].values())
        total_cells += count
        total_area += used
        if rect:
            width, height = rect[2] - rect[0], rect[3] - rect[1]
            density = used / (width * height) if width > 0 and height > 0 else float("nan")
        else:
            width = height = density = float("nan")
        top = ", ".join("%s %.0f" % (unit, value) for unit, value in area[label].most_common(4))
        out.append("%-16s %9.1f %9.1f %7d %10.0f %6.1f%%  %s" % (label, width, height, count, used, 100 * density, top))
    out.append("total %d cells, %.0f um2" % (total_cells, total_area))
    text = "\n".join(out)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
