#!/usr/bin/env python3
# Placed cells by unit

import argparse
import colorsys
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError as error:
    sys.exit(f"draw_units: cannot import the klayout module ({error})")


def lane_colours(count):
    colours = []
    for index in range(count):
        hue = 0.60 - 0.30 * index / max(count - 1, 1)
        value = 0.78 if index % 2 else 0.95
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.75, value)
        colours.append("#%02x%02x%02x" % (int(red * 255), int(green * 255), int(blue * 255)))
    return colours


LANES = 16

DESIGNS = {
    "hussar_mgm": {
        "units": [
            # Timing-critical registers of the 120 MHz grade, placed by the
            # data flow: each SRAM's capture flops beside its data pins, and
            # the cost unit's broadcast registers on the spine to the tiles
            ("SRAM capture flops and pair multiplexers", "#000000",
             r"^u_(rb_(left|up|upleft|upright)\.(entry_[01]|g_pair)|census_feeder\.(flush|input)_(left|right))\["),
            ("cost broadcast registers and cost logic", "#ffd700",
             r"^u_cost_unit\.(cost_data|cost_valid|cfg_p1|cfg_p2|ctl_chunk|ctl_first_col|ctl_last_col|ctl_first_row)\b"),
            ("census feeder", "#1f77b4", r"^u_census_feeder\."),
            ("cost unit", "#ff7f0e", r"^u_cost_unit\."),
            ("sequencer", "#9467bd", r"^u_sequencer\."),
            ("row buffer left", "#2ca02c", r"^u_rb_left\."),
            ("row buffer up", "#17becf", r"^u_rb_up\."),
            ("row buffer up-left", "#bcbd22", r"^u_rb_upleft\."),
            ("row buffer up-right", "#8c564b", r"^u_rb_upright\."),
            ("selector", "#d62728", r"^u_selector\."),
            ("configuration and reset", "#e377c2", r"^u_(config_ring|config_sync|core_reset_sync|ring_reset_sync)\."),
        ],
        "pins": [
            ("stream in", r"^in_"),
            ("stream out", r"^out_"),
            ("ring", r"^ring_"),
            ("scan", r"^scan_"),
            ("clock, reset", r"^(clk|rst_n)$"),
        ],
        "width": 1600,
        "hard macro": "mgm_tile (hard macro)",
    },
    "mgm_tile": {
        "units": [("lane %d" % index, colour, r"^g_lane\[%d\]\.u_lane\." % index)
                  for index, colour in enumerate(lane_colours(LANES))] + [
            ("minimum trees", "#9467bd", r"^(u_register_file\.g_minimum\[\d+\]\.minimum|[kvw]_minimum)\["),
            ("register file", "#d62728", r"^u_register_file\."),
            ("read ports", "#ff7f0e", None),
            ("pipeline and control", "#e377c2", r"^[a-z]"),
        ],
        "pins": [
            ("cost_data", r"^cost_data"),
            ("rb_data", r"^rb_data"),
            ("agg_data", r"^agg_data"),
            ("control", r"^(ctl_|cfg_|path_kind|cost_valid|rb_valid|agg_valid)"),
            ("scan", r"^scan_"),
            ("clock, reset", r"^(clk|rst_n)$"),
        ],
        "width": 1000,
    },
}

KINDS = [
    ("clock tree", "#303030"),
    ("repair buffers", "#7f7f7f"),
    ("unassigned logic", "#b8b8b8"),
    ("ties", "#dcdcdc"),
    ("antenna diodes", "#c4a87c"),
]

FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")
SEQUENTIAL_MASTER = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clknet_|clkload|sram_clock_|cts_)")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|input|output|hold|max_cap|load_slew|remap|split|wire|place)\d+$")
UNNAMED = re.compile(r"^_\d+_$")

# Nets wider than this are control fans (reset, scan enable) and say nothing about the unit
NEIGHBOUR_NET_LIMIT = 24


def fail(message):
    sys.exit(f"draw_units: FAIL: {message}")


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF not found: {path}")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin = fields[1], None
                elif fields[0] == "SIZE" and macro and len(fields) >= 4:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = pin = None
    print(f"draw_units: {len(sizes)} macros from {len(paths)} LEF files")
    return sizes, outputs


def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF not found: {path}")
    component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    pin_place = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

    design = {"die": None, "dbu": None, "components": [], "pins": [], "nets": []}
    section = None
    declared = {}
    statement = ""
    net = None

    with open(path) as stream:
        for line in stream:
            head = line.lstrip()
            if section is None:
                if head.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = 1.0 / int(head.split()[3])
                elif head.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", head)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif head.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = head.split()[0]
                    declared[section] = int(head.split()[1])
                    statement = ""
                continue

            if head.startswith("END " + section):
                section = None
                continue

            # Collect components
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = component_line.match(statement)
                where = placement.search(statement)
                statement = ""
                if not match:
                    fail(f"cannot parse component in {path}: {line.strip()}")
                if not where:
                    continue
                design["components"].append((match.group(1), match.group(2),
                                             int(where.group(2)), int(where.group(3)), where.group(4)))

            # Collect signal pins
            elif section == "PINS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                where = pin_place.search(statement)
                if "SPECIAL" not in fields and where:
                    design["pins"].append((fields[1], int(where.group(2)), int(where.group(3))))
                statement = ""

            # Collect net connections and skip the wiring
            elif section == "NETS":
                if head.startswith("- "):
                    net = {"name": head.split()[1], "pins": [], "clock": False, "open": True}
                    design["nets"].append(net)
                    head = head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""
                if net is None:
                    continue
                if net["open"]:
                    text = head
                    cut = len(text)
                    for stop in ("+", ";"):
                        position = text.find(stop)
                        if position >= 0:
                            cut = min(cut, position)
                    net["pins"].extend(connection.findall(text[:cut]))
                    if cut < len(text):
                        net["open"] = False
                if "+ USE CLOCK" in head:
                    net["clock"] = True

    if design["die"] is None or design["dbu"] is None:
        fail(f"no DIEAREA or UNITS in {path}")
    if "COMPONENTS" not in declared or not design["components"]:
        fail(f"no placed components in {path}")
    if "NETS" not in declared or len(design["nets"]) != declared["NETS"]:
        fail(f"NETS section of {path} gave {len(design['nets'])} nets, declared {declared.get('NETS')}")
    print(f"draw_units: {len(design['components'])} placed components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets from {path}")
    return design


def plain(name):
    return name.replace("\\", "")


def classify(design, config, outputs):
    units = [name for name, _, _ in config["units"]]
    patterns = [(name, re.compile(pattern)) for name, _, pattern in config["units"] if pattern]
    cells = {}
    hidden = 0
    for name, master, x, y, orient in design["components"]:
        if FILL_MASTER.match(master):
            hidden += 1
            continue
        bare = plain(name)
        if TIE_MASTER.match(master):
            kind = "ties"
        elif ANTENNA_MASTER.match(master):
            kind = "antenna diodes"
        elif CLOCK_NAME.match(bare):
            kind = "clock tree"
        elif REPAIR_NAME.match(bare):
            kind = "repair buffers"
        elif UNNAMED.match(bare):
            kind = None
        else:
            kind = next((unit for unit, pattern in patterns if pattern.match(bare)), None)
        cells[name] = {"master": master, "kind": kind, "unit": kind if kind in units else None,
                       "how": "name" if kind in units else None,
                       "sequential": bool(SEQUENTIAL_MASTER.match(master)) or not master.startswith("sg13g2_")}

    # Build the driver and load lists
    loads = defaultdict(list)
    drivers = defaultdict(list)
    neighbours = defaultdict(set)
    for net in design["nets"]:
        if net["clock"]:
            continue
        members = [(instance, pin) for instance, pin in net["pins"] if instance in cells]
        sources = [instance for instance, pin in members if pin in outputs.get(cells[instance]["master"], ())]
        sinks = [instance for instance, pin in members if pin not in outputs.get(cells[instance]["master"], ())]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)
        if len(members) <= NEIGHBOUR_NET_LIMIT:
            for instance, _ in members:
                neighbours[instance].update(other for other, _ in members if other != instance)

    # Order the combinational cells
    index = {unit: position for position, unit in enumerate(units)}
    logic = [name for name, cell in cells.items()
             if not cell["sequential"] and cell["kind"] in (None, "repair buffers")]
    logic_set = set(logic)
    pending = {name: sum(1 for driver in drivers[name] if driver in logic_set) for name in logic}
    queue = deque(name for name in logic if pending[name] == 0)
    order = []
    while queue:
        name = queue.popleft()
        order.append(name)
        for load in loads[name]:
            if load in logic_set:
                pending[load] -= 1
                if pending[load] == 0:
                    queue.append(load)
    if len(order) < len(logic):
        print(f"draw_units: warning: {len(logic) - len(order)} cells sit in combinational loops")

    def unit_bit(name):
        unit = cells[name]["unit"]
        return 1 << index[unit] if unit is not None and cells[name]["sequential"] else 0

    # Gather the units of the registers in each cone
    fanin = {}
    for name in order:
        mask = 0
        for driver in drivers[name]:
            mask |= fanin.get(driver, 0) if driver in logic_set else unit_bit(driver)
        fanin[name] = mask
    fanout = {}
    for name in reversed(order):
        mask = 0
        for load in loads[name]:
            mask |= fanout.get(load, 0) if load in logic_set else unit_bit(load)
        fanout[name] = mask

    def members_of(mask):
        return [unit for unit in units if mask & (1 << index[unit])]

    # Apply the cone rules to unnamed logic
    lanes = [unit for unit in units if unit.startswith("lane ")]
    for name in logic:
        cell = cells[name]
        if cell["unit"] is not None:
            continue
        inputs = members_of(fanin.get(name, 0))
        sinks = members_of(fanout.get(name, 0))
        lanes_in = [unit for unit in inputs if unit in lanes]
        if len(sinks) == 1:
            cell["unit"], cell["how"] = sinks[0], "cone"
        elif lanes and len(lanes_in) >= 2:
            cell["unit"], cell["how"] = "minimum trees", "cone"
        elif lanes and len(lanes_in) == 1:
            cell["unit"], cell["how"] = lanes_in[0], "cone"
        elif lanes and "register file" in inputs:
            cell["unit"], cell["how"] = "read ports", "cone"
        elif len(inputs) == 1:
            cell["unit"], cell["how"] = inputs[0], "cone"

    # Give the rest the majority unit of their neighbours
    for _ in range(50):
        changes = {}
        for name in logic:
            if cells[name]["unit"] is not None:
                continue
            votes = Counter(cells[other]["unit"] for other in neighbours[name]
                            if cells[other]["unit"] is not None)
            if votes:
                changes[name] = max(votes, key=lambda unit: (votes[unit], -index[unit]))
        if not changes:
            break
        for name, unit in changes.items():
            cells[name]["unit"], cells[name]["how"] = unit, "neighbours"

    # Decide what each cell is drawn as
    for cell in cells.values():
        if cell["kind"] in ("ties", "antenna diodes", "clock tree", "repair buffers"):
            cell["draw"] = cell["kind"]
        elif cell["unit"] is not None:
            cell["draw"] = cell["unit"]
        else:
            cell["draw"] = "unassigned logic"
    return cells, hidden


def report(cells, hidden, config, sizes):
    standard = {name: cell for name, cell in cells.items() if cell["master"].startswith("sg13g2_")}
    total = len(standard)
    table = defaultdict(Counter)
    for cell in standard.values():
        table[cell["draw"]][cell["how"] if cell["draw"] == cell["unit"] else "kind"] += 1
    print(f"draw_units: {total} standard cells drawn, {hidden} fillers and decaps hidden")
    print(f"  {'unit':<26}{'cells':>8}{'by name':>9}{'by cone':>9}{'by nbrs':>9}{'area um2':>11}")
    order = [name for name, _, _ in config["units"]] + [name for name, _ in KINDS]
    for draw in order:
        counts = table.get(draw)
        if not counts:
            continue
        area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1]
                   for cell in standard.values() if cell["draw"] == draw)
        print(f"  {draw:<26}{sum(counts.values()):>8}{counts['name']:>9}{counts['cone']:>9}"
              f"{counts['neighbours']:>9}{area:>11.0f}")
    units = {name for name, _, _ in config["units"]}
    mapped = sum(1 for cell in standard.values() if cell["draw"] in units)
    if mapped == 0 or not any(cell["how"] == "name" for cell in standard.values()):
        fail("no cell maps to a unit by name")
    other = total - mapped
    unassigned = sum(1 for cell in standard.values() if cell["draw"] == "unassigned logic")
    print(f"draw_units: {mapped} cells in units ({100.0 * mapped / total:.1f}%), "
          f"{other} other ({100.0 * other / total:.1f}%), of which {unassigned} unassigned logic "
          f"({100.0 * unassigned / total:.1f}%)")
    return table


class Canvas:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.layers = {}
        self.styles = []
        self.font = kdb.TextGenerator.default_generator()

    def layer(self, key, fill, frame=None, solid=True):
        number = len(self.layers) + 1
        self.layers[key] = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame or fill, solid))

    def box(self, key, left, bottom, right, top):
        self.top.shapes(self.layers[key]).insert(kdb.DBox(left, bottom, right, top))

    def text_width(self, text, height):
        return self.font.text(text.upper(), self.layout.dbu, height / 0.8).bbox().width() * self.layout.dbu

    def text(self, key, lines, x, y, height, anchor="left"):
        # Stack the lines by hand because the font has no line breaks
        pitch = 1.4 * height
        first = y + (len(lines) - 1) * pitch / 2
        for number, line in enumerate(lines):
            region = self.font.text(line.upper(), self.layout.dbu, height / 0.8)
            box = region.bbox()
            target_x = x / self.layout.dbu
            target_y = (first - number * pitch) / self.layout.dbu
            if anchor == "centre":
                shift_x = target_x - box.center().x
            elif anchor == "right":
                shift_x = target_x - box.right
            else:
                shift_x = target_x - box.left
            shift_y = target_y - box.center().y
            self.top.shapes(self.layers[key]).insert(region.moved(int(shift_x), int(shift_y)))

    def save(self, path, window, width, height):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, solid in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 0 if solid else 1
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(window)
        view.save_image(path, width, height)


SIDE_NAMES = {"N": "north", "S": "south", "W": "west", "E": "east"}


def pin_groups(design, config):
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = [value * dbu for value in design["die"]]
    spans = {}
    ticks = []
    for label, pattern in config["pins"]:
        for name, x, y in design["pins"]:
            if not re.match(pattern, plain(name)):
                continue
            x, y = x * dbu, y * dbu
            side = min((x - die_left, "W"), (die_right - x, "E"), (y - die_bottom, "S"), (die_top - y, "N"))[1]
            along = x if side in ("N", "S") else y
            ticks.append((side, along))
            low, high = spans.get((label, side), (along, along))
            spans[(label, side)] = (min(low, along), max(high, along))
    for (label, side), (low, high) in sorted(spans.items()):
        print(f"draw_units: pins '{label}' on the {SIDE_NAMES[side]} side from {low:.1f} to {high:.1f} um")

    # Join the groups whose pins interleave on one side
    clusters = []
    for (label, side), (low, high) in sorted(spans.items(), key=lambda item: (item[0][1], item[1][0])):
        if clusters and clusters[-1][1] == side and low <= clusters[-1][3]:
            clusters[-1][0].append(label)
            clusters[-1][3] = max(clusters[-1][3], high)
        else:
            clusters.append([[label], side, low, high])
    return ticks, clusters


def short_name(name):
    name = re.sub(r"\.u_macro$", "", name)
    return re.sub(r"(^|\.)u_", r"\1", name).split(".")


def draw(design, config, cells, table, sizes, path):
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = [value * dbu for value in design["die"]]
    die_width = die_right - die_left
    width_px = config["width"]
    text_px = 14
    gap_px = 8
    canvas = Canvas()
    ticks, clusters = pin_groups(design, config)

    # Size the side margins from the pin labels
    margin_px = {"W": 16, "E": 16}
    for labels, side, _, _ in clusters:
        if side in margin_px:
            widest = max(canvas.text_width(line, 1.0) for line in [SIDE_NAMES[side]] + labels)
            margin_px[side] = max(margin_px[side], widest * text_px + 3 * gap_px)
    scale = die_width / (width_px - margin_px["W"] - margin_px["E"])
    text = text_px * scale
    gap = gap_px * scale

    # Stack the north and south labels that would overlap
    rows = {"N": [], "S": []}
    placed = []
    for labels, side, low, high in clusters:
        caption = SIDE_NAMES[side] + ": " + ", ".join(labels)
        row = 0
        if side in rows:
            half = canvas.text_width(caption, text) / 2 + gap
            centre = (low + high) / 2
            while any(other == row and centre - half < end for other, end in rows[side]):
                row += 1
            rows[side].append((row, centre + half))
        placed.append((caption, labels, side, low, high, row))
    north_rows = 1 + max([row for row, _ in rows["N"]], default=-1)
    south_rows = 1 + max([row for row, _ in rows["S"]], default=-1)
    row_height = text + gap

    # Set up the layers, outline first
    canvas.layer("die", "#ffffff", "#000000", solid=False)
    canvas.layer("sram", "#ececec", "#505050")
    canvas.layer("block", "#f4eed8", "#505050")
    for unit, colour, _ in config["units"]:
        canvas.layer(unit, colour)
    for kind, colour in KINDS:
        canvas.layer(kind, colour)
    canvas.layer("label", "#000000")
    canvas.box("die", die_left, die_bottom, die_right, die_top)

    # Draw the cells and the macros
    macros = []
    for name, master, x, y, orient in design["components"]:
        if name not in cells:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x * dbu, y * dbu
        if master.startswith("sg13g2_"):
            canvas.box(cells[name]["draw"], left, bottom, left + width, bottom + height)
        else:
            key = "sram" if master.startswith("RM_IHPSG13") else "block"
            canvas.box(key, left, bottom, left + width, bottom + height)
            macros.append((key, short_name(plain(name)), left, bottom, width, height))

    # Name the macros
    for _, lines, left, bottom, width, height in macros:
        widest = max(canvas.text_width(line, 1.0) for line in lines)
        size = min(1.2 * text, 0.9 * width / widest, 0.6 * height / (1.4 * len(lines)))
        canvas.text("label", lines, left + width / 2, bottom + height / 2, size, "centre")

    # Mark every pin and name each group
    depth = 6 * scale
    half_width = 1 * scale
    for side, along in ticks:
        if side == "N":
            canvas.box("label", along - half_width, die_top, along + half_width, die_top + depth)
        elif side == "S":
            canvas.box("label", along - half_width, die_bottom - depth, along + half_width, die_bottom)
        elif side == "W":
            canvas.box("label", die_left - depth, along - half_width, die_left, along + half_width)
        else:
            canvas.box("label", die_right, along - half_width, die_right + depth, along + half_width)
    for caption, labels, side, low, high, row in placed:
        centre = (low + high) / 2
        if side == "N":
            canvas.text("label", [caption], centre, die_top + depth + gap + (row + 0.5) * row_height, text, "centre")
        elif side == "S":
            canvas.text("label", [caption], centre, die_bottom - depth - gap - (row + 0.5) * row_height, text, "centre")
        elif side == "W":
            canvas.text("label", [SIDE_NAMES[side]] + labels, die_left - depth - gap, centre, text, "right")
        else:
            canvas.text("label", [SIDE_NAMES[side]] + labels, die_right + depth + gap, centre, text, "left")

    # Number the lanes at the median of their registers
    lane_units = [unit for unit, _, _ in config["units"] if unit.startswith("lane ")]
    points = defaultdict(list)
    for name, master, x, y, orient in design["components"]:
        cell = cells.get(name)
        if cell and cell["draw"] in lane_units and cell["how"] == "name":
            points[cell["draw"]].append((x * dbu, y * dbu))
    for unit, where in points.items():
        xs = sorted(point[0] for point in where)
        ys = sorted(point[1] for point in where)
        canvas.text("label", [unit.split()[1]], xs[len(xs) // 2], ys[len(ys) // 2], 1.2 * text, "centre")

    # List the legend entries
    entries = []
    if lane_units:
        count = sum(sum(table[unit].values()) for unit in lane_units)
        entries.append(("lanes 0 to %d" % (len(lane_units) - 1), lane_units, count))
    for unit, _, _ in config["units"]:
        if unit not in lane_units and table.get(unit):
            entries.append((unit, [unit], sum(table[unit].values())))
    for kind, _ in KINDS:
        if table.get(kind):
            entries.append((kind, [kind], sum(table[kind].values())))
    if any(key == "sram" for key, *_ in macros):
        entries.append(("SRAM", ["sram"], None))
    if any(key == "block" for key, *_ in macros):
        entries.append((config.get("hard macro", "hard macro"), ["block"], None))

    # Draw the legend below the die
    columns = 3 if width_px >= 1400 else 2
    legend_rows = (len(entries) + columns - 1) // columns
    legend_pitch = text + 10 * scale
    legend_top = die_bottom - depth - gap - south_rows * row_height - 2 * gap
    legend_bottom = legend_top - legend_rows * legend_pitch - 2 * gap
    window_left = die_left - margin_px["W"] * scale
    window_right = die_right + margin_px["E"] * scale
    column_width = (window_right - window_left) / columns
    for position, (label, keys, count) in enumerate(entries):
        column, row = divmod(position, legend_rows)
        x = window_left + 2 * gap + column * column_width
        y = legend_top - (row + 0.5) * legend_pitch
        swatch = text / len(keys)
        for number, key in enumerate(keys):
            canvas.box(key, x + number * swatch, y - text / 2, x + (number + 1) * swatch, y + text / 2)
        caption = label if count is None else f"{label} ({count})"
        canvas.text("label", [caption], x + text + gap, y, 0.9 * text)

    window = kdb.DBox(window_left, legend_bottom, window_right,
                      die_top + depth + gap + north_rows * row_height + gap)
    height_px = int(round(window.height() / scale))
    canvas.save(path, window, width_px, height_px)
    print(f"draw_units: wrote {path} ({width_px} x {height_px} px, {os.path.getsize(path)} bytes)")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed standard cells coloured by unit.")
    parser.add_argument("--design", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a hard macro's")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int)
    arguments = parser.parse_args()
    started = time.time()

    # Read the cell sizes from the kit
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    library = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(library, "sg13g2_sram", "lef", "*.lef")))
    sizes, outputs = read_lefs(lefs + arguments.lef)

    design = read_def(arguments.def_file)
    config = DESIGNS[arguments.design]
    if arguments.width:
        config["width"] = arguments.width

    print("draw_units: classifying cells")
    cells, hidden = classify(design, config, outputs)
    table = report(cells, hidden, config, sizes)

    print("draw_units: drawing")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    draw(design, config, cells, table, sizes, arguments.output)
    print(f"draw_units: done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
