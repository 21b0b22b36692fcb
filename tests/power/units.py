# Units of the top and the tile, by name and by connectivity

import re
from collections import Counter, defaultdict, deque

from power_data import (FILL_MASTER, FLAT_NAME, SEQUENTIAL_MASTER, TIE_MASTER, clock_network, fail, say)

TOP_UNITS = [
    ("census feeder", r"^u_census_feeder\."),
    ("cost unit", r"^u_cost_unit\."),
    ("row buffer left", r"^u_rb_left\."),
    ("row buffer up", r"^u_rb_up\."),
    ("row buffer up-left", r"^u_rb_upleft\."),
    ("row buffer up-right", r"^u_rb_upright\."),
    ("selector", r"^u_selector\."),
    ("sequencer", r"^u_sequencer\."),
    ("configuration", r"^u_(config_sync|config_ring|core_reset_sync|ring_reset_sync)\."),
]

TILE_PORT_REGISTERS = ("cost_in", "fill_in", "agg_data", "agg_valid", "p1_in", "p2_in", "chunk_in", "kind",
                       "cost_valid_in", "first_col_in", "last_col_in", "first_row_in", "fill_valid_in")

TILE_UNITS = [("lane %d" % index, r"^g_lane\[%d\]\." % index) for index in range(16)] + [
    ("register file", r"^u_register_file\."),
    ("minimum trees", r"^(k_minimum|v_minimum|w_minimum)[\[$]"),
    ("input and output registers", r"^(%s)[\[$]" % "|".join(TILE_PORT_REGISTERS)),
    ("pipeline and control", r"^[a-z]"),
]

REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_\w*?|fanout|hold|input|output|wire|split|remap|place)\d+$")

# Nets wider than this are control fans (reset, scan enable) and say nothing about the unit
NEIGHBOUR_NET_LIMIT = 24

CLOCK_ROOTS = ("clk", "ring_clk")


def roll_up(unit):
    return "lanes" if unit.startswith("lane ") else unit


def classify(netlist, level):
    patterns = [(name, re.compile(pattern)) for name, pattern in (TOP_UNITS if level == "top" else TILE_UNITS)]
    units = [name for name, _ in patterns] + (["read ports"] if level == "tile" else []) + ["tiles"]
    clock_nets, clock_cells = set(), set()
    for root in CLOCK_ROOTS:
        if root in netlist.nets:
            nets, cells, _ = clock_network(netlist, root)
            clock_nets |= nets
            clock_cells |= cells
    if not clock_cells:
        fail("no clock tree found from the clock ports")

    cells = {}
    for name, master in netlist.masters.items():
        if master.startswith("RM_IHPSG13"):
            category = "SRAMs"
        elif master == "mgm_tile":
            category = "tiles"
        elif FILL_MASTER.match(master) or TIE_MASTER.match(master):
            category = "fill, tap, antenna and ties"
        elif name in clock_cells:
            category = "clock tree"
        elif REPAIR_NAME.match(name):
            category = "repair buffers"
        elif FLAT_NAME.match(name):
            category = None
        else:
            category = next((unit for unit, pattern in patterns if pattern.match(name)), None)
        owner = next((unit for unit, pattern in patterns if pattern.match(name)), None)
        if master == "mgm_tile":
            owner = "tiles"
        boundary = (master.startswith("RM_IHPSG13") or master == "mgm_tile" or
                    bool(SEQUENTIAL_MASTER.match(master)) and name not in clock_cells)
        cells[name] = {"master": master, "category": category, "unit": owner if boundary else category,
                       "how": "name" if category is not None else None, "boundary": boundary}
        if boundary and owner is None:
            cells[name]["unit"] = None

    # Build the driver and load lists
    index = {unit: position for position, unit in enumerate(units)}
    logic = [name for name, cell in cells.items()
             if not cell["boundary"] and cell["category"] in (None, "repair buffers")]
    logic_set = set(logic)
    loads = defaultdict(list)
    drivers = defaultdict(list)
    neighbours = defaultdict(set)
    for net, members in netlist.nets.items():
        if net in clock_nets:
            continue
        sources = [instance for instance, pin in members
                   if pin in netlist.outputs.get(cells[instance]["master"], ())]
        sinks = [instance for instance, pin in members
                 if pin not in netlist.outputs.get(cells[instance]["master"], ())]
        for source in sources:
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)
        if len(members) <= NEIGHBOUR_NET_LIMIT:
            for instance, _ in members:
                neighbours[instance].update(other for other, _ in members if other != instance)

    # Order the combinational cells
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
    looped = len(logic) - len(order)
    if looped:
        say(f"{looped} cells sit in combinational loops, their cones are left open")

    def unit_bit(name):
        cell = cells[name]
        return 1 << index[cell["unit"]] if cell["boundary"] and cell["unit"] is not None else 0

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

    # Apply the cone rules
    lanes = [unit for unit in units if unit.startswith("lane ")]
    storage = {"register file", "pipeline and control"}
    for name in logic:
        cell = cells[name]
        inputs = members_of(fanin.get(name, 0))
        sinks = members_of(fanout.get(name, 0))
        lanes_in = [unit for unit in inputs if unit in lanes]
        found = None
        if lanes and len(lanes_in) >= 2:
            found = "minimum trees"
        elif lanes and len(lanes_in) == 1:
            found = lanes_in[0]
        elif lanes and "register file" in inputs and set(inputs) <= storage:
            found = "read ports"
        elif len(sinks) == 1:
            found = sinks[0]
        elif len(inputs) == 1:
            found = inputs[0]
        cell["cone"] = found
        if cell["category"] is None and found is not None:
            cell["unit"], cell["how"] = found, "cone"

    # Give the rest the majority unit of their neighbours
    for _ in range(50):
        changes = {}
        for name in logic:
            cell = cells[name]
            if cell["category"] is not None or cell["unit"] is not None:
                continue
            votes = Counter(cells[other]["unit"] for other in neighbours[name]
                            if cells[other]["unit"] in index)
            if votes:
                changes[name] = max(votes, key=lambda unit: (votes[unit], -index[unit]))
        if not changes:
            break
        for name, unit in changes.items():
            cells[name]["unit"], cells[name]["how"] = unit, "neighbours"

    for name in logic:
        cell = cells[name]
        if cell["category"] is None and cell["unit"] is None:
            cell["unit"], cell["how"] = "unattributed", "none"
        if cell["category"] == "repair buffers" and cell.get("cone") is None:
            cell["cone"] = "unattributed"
    return cells, clock_cells
