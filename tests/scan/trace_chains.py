#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire")
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
SCAN_CELLS = re.compile(r"sg13g2_sdf\w+$")
FLOP_CELLS = re.compile(r"sg13g2_s?df\w+$")
TIE_CELLS = {"low": re.compile(r"sg13g2_tielo$"), "high": re.compile(r"sg13g2_tiehi$")}
SPARE_PINS = {"D": "low", "SCD": "low", "SCE": "low", "RESET_B": "high"}
OPENERS = {"(", "{", "["}
CLOSERS = {")", "}", "]"}


class NetlistError(Exception):
    pass


def describe(loads, limit=3):
    """Name the first few loads of a net."""
    words = []
    for kind, name, pin in loads[:limit]:
        words.append(f"{name} pin {pin}" if kind == "cell" else f"{kind} {name}")
    return ", ".join(words) + (f" and {len(loads) - limit} more" if len(loads) > limit else "")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def parse(text, into):
    tokens = tokenize(text)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def expression(stop):
        depth = 0
        items = []
        while True:
            token = tokens[position]
            if depth == 0 and token in stop:
                return items
            if token in OPENERS:
                depth += 1
            elif token in CLOSERS:
                depth -= 1
            items.append(take())

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        into[module.name] = module
        statement()
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in DECLARATIONS or keyword in ("reg", "supply0", "supply1", "tri"):
                words = statement()[1:]
                width = None
                if words and words[0] == "[":
                    msb, lsb = int(words[1]), int(words[3])
                    width = (msb, lsb)
                    words = words[5:]
                for name in [word for word in words if word not in (",", "wire", "reg", "logic")]:
                    module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
            elif keyword == "assign":
                take()
                left = expression("=")
                take("=")
                right = expression(";")
                take(";")
                module.assigns.append((left, right))
            elif keyword in ("specify", "primitive", "table", "initial", "always"):
                raise NetlistError(f"{module.name} is not a structural netlist ({keyword})")
            else:
                cell = take()
                if tokens[position] == "#":
                    take()
                    take("(")
                    expression(")")
                    take(")")
                name = take()
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(")")
                    take(")")
                    if tokens[position] == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")


def bits_of(module, tokens):
    """Expand an expression into bit names, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, depth, part = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += bits_of(module, part)
                part = []
                continue
            if token in OPENERS:
                depth += 1
            elif token in CLOSERS:
                depth -= 1
            part.append(token)
        return bits + bits_of(module, part)
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        return ["1'b" + digit for digit in digits.zfill(int(size))[-int(size):]]
    name = tokens[0]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def cell_library(paths):
    """Pin directions of the kit's cells and macros, from their models."""
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", match.group(2), flags=re.M):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


class Design:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = top
        self.drivers = {}
        self.pin_nets = {}
        self.loads = {}
        for module in modules.values():
            self.index(module)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        return self.library.get(cell, {}).get(pin)

    def index(self, module):
        drivers = {}
        pin_nets = {}
        loads = {}
        for name, direction in module.directions.items():
            if direction != "input":
                for bit in bits_of(module, [name]):
                    loads.setdefault(bit, []).append(("port", bit, None))
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in bits_of(module, [name]):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                drivers[target] = ("assign", source)
                loads.setdefault(source, []).append(("assign", target, None))
        for cell, name, pins in module.instances:
            if cell not in self.modules and cell not in self.library:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, tokens in pins.items():
                nets = bits_of(module, tokens)
                if cell in self.modules:
                    pin_bits = bits_of(self.modules[cell], [pin])
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits, nets):
                    pin_nets[(name, pin_bit)] = net
                    if self.direction(cell, pin) == "output":
                        if net in drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        drivers[net] = ("cell", cell, name, pin_bit)
                    else:
                        loads.setdefault(net, []).append(("cell", name, pin_bit))
        self.drivers[module.name] = drivers
        self.pin_nets[module.name] = pin_nets
        self.loads[module.name] = loads

    def leaf_cells(self, module_name=None, path=""):
        module = self.modules[module_name or self.top]
        found = []
        for cell, name, _ in module.instances:
            if cell in self.modules:
                found += self.leaf_cells(cell, f"{path}{name}/")
            else:
                found.append((f"{path}{name}", cell, module.name, name, path))
        return found

    def scan_flops(self):
        return [(full, cell, module_name, name) for full, cell, module_name, name, _ in self.leaf_cells()
                if FLOP_CELLS.match(cell)]

    def source(self, module_name, net):
        """Tell what drives a net, through assigns: low, high, logic, constant or None."""
        drivers = self.drivers[module_name]
        while net in drivers and drivers[net][0] == "assign":
            net = drivers[net][1]
        if net.startswith("1'b"):
            return "constant"
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "cell":
            for level, pattern in TIE_CELLS.items():
                if pattern.match(driver[1]):
                    return level
        return "logic"

    def tie_level(self, module_name, net):
        level = self.source(module_name, net)
        return level if level in TIE_CELLS else None

    def spare_faults(self, module_name, instance, cell, used=False):
        """List how a spare flop or gate breaks the rule for tied or for used spares."""
        pins = self.library.get(cell, {})
        pin_nets = self.pin_nets[module_name]
        loads = self.loads[module_name]
        flop = bool(FLOP_CELLS.match(cell))
        faults = []
        if flop and not SCAN_CELLS.match(cell):
            return [f"is a {cell}, not a scan flop"]
        if flop:
            clock = pin_nets.get((instance, "CLK"))
            if clock is None or self.source(module_name, clock) != "logic":
                faults.append("CLK has no clock")
        inputs = [pin for pin, direction in pins.items() if direction == "input" and not (flop and pin == "CLK")]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if not inputs or not outputs:
            return faults + [f"has no model pins of {cell}"]

        # A used spare needs a load and at least one input from logic
        if used:
            if not any(loads.get(pin_nets.get((instance, pin))) for pin in outputs):
                faults.append(f"is listed as used, but {'/'.join(outputs)} drives nothing")
            if not any(self.source(module_name, pin_nets[(instance, pin)]) == "logic"
                       for pin in inputs if (instance, pin) in pin_nets):
                faults.append("is listed as used, but no input is driven by logic")
            return faults

        # Any other spare is tied and unloaded
        # A flop's RESET_B must be high and its other inputs low, so that it
        # holds 0 and never takes part in a shift. A gate's inputs may sit on
        # either tie level.
        for pin in inputs:
            wanted = SPARE_PINS.get(pin, "low") if flop else None
            net = pin_nets.get((instance, pin))
            level = self.tie_level(module_name, net) if net is not None else None
            if net is None:
                faults.append(f"{pin} is open, not tied {wanted or ''}".rstrip())
            elif level is None or (wanted and level != wanted):
                faults.append(f"{pin} is on {net}, not tied {wanted or ''}".rstrip())
        for pin in outputs:
            net_loads = loads.get(pin_nets.get((instance, pin)), [])
            if net_loads:
                faults.append(f"{pin} drives {describe(net_loads)}")
        return faults

    def tie_faults(self, module_name, instance, cell, spare_cells, fanout):
        """List how a spare tie cell drives anything but spare inputs, or too many."""
        faults = []
        for pin, direction in self.library.get(cell, {}).items():
            net = self.pin_nets[module_name].get((instance, pin))
            if direction != "output" or net is None:
                continue
            net_loads = self.loads[module_name].get(net, [])
            others = [load for load in net_loads if load[0] != "cell" or (module_name, load[1]) not in spare_cells]
            if others:
                faults.append(f"{pin} drives {describe(others)}, which is no spare input")
            if len(net_loads) > fanout:
                faults.append(f"{pin} drives {len(net_loads)} inputs, more than {fanout}")
        return faults

    def trace(self, out_bit):
        """Follow a scan output back to its scan input, flop by flop."""
        stack = [(self.top, "")]
        net = out_bit
        flops = []
        inversions = 0
        seen = set()
        while True:
            module_name, path = stack[-1]
            if (path, net) in seen:
                raise NetlistError(f"loop at {path}{net}")
            seen.add((path, net))
            driver = self.drivers[module_name].get(net)
            if net.startswith("1'b"):
                raise NetlistError(f"chain tied to {net} behind {flops[-1] if flops else out_bit}")
            if driver is None:
                raise NetlistError(f"net {path}{net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                if len(stack) == 1:
                    return net, flops[::-1], inversions % 2
                stack.pop()
                instance = path.rstrip("/").split("/")[-1]
                net = self.pin_nets[stack[-1][0]][(instance, net)]
                continue
            _, cell, instance, pin = driver
            if cell in self.modules:
                stack.append((cell, f"{path}{instance}/"))
                net = pin
                continue
            inputs = self.pin_nets[module_name]
            if SCAN_CELLS.match(cell) and pin == "Q":
                flops.append(f"{path}{instance}")
                net = inputs[(instance, "SCD")]
            elif PASS_CELLS.match(cell):
                net = inputs[(instance, "A")]
            elif INVERTER_CELLS.match(cell):
                inversions += 1
                net = inputs[(instance, "A")]
            else:
                raise NetlistError(f"chain passes through {cell} {path}{instance} pin {pin}")


def stitch_lengths(logs):
    lengths = {}
    for log in logs:
        for match in re.finditer(r"^Scan chain scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops",
                                 Path(log).read_text(errors="replace"), flags=re.M):
            if match.group(1) != match.group(2):
                raise NetlistError(f"{log}: chain from scan_in[{match.group(1)}] to scan_out[{match.group(2)}]")
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def spare_flop_count(logs):
    counts = [int(match.group(1)) for log in logs for match in
              re.finditer(r"^Spare cells: \d+ cells in \d+ clusters, (\d+) of them flops",
                          Path(log).read_text(errors="replace"), flags=re.M)]
    if len(counts) > 1:
        raise NetlistError(f"{len(counts)} spare cell records in the layout logs")
    return counts[0] if counts else None


def read_used_spares(path):
    """Instance names of the used spares, one a line, with '#' comments."""
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name:
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", type=int, required=True, help="scan_in and scan_out width")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--stitch-log", nargs="*", default=[], help="layout logs of this level's stitch step")
    parser.add_argument("--tile-log", nargs="*", default=[], help="layout logs of the tile's stitch step")
    parser.add_argument("--tile-chains", type=int, default=0, help="low chains that run through tiles")
    parser.add_argument("--reference", help="chains.json of an earlier netlist whose chains this one must repeat")
    parser.add_argument("--spares-used", help="list of the spare cells that an ECO took into use")
    parser.add_argument("--tie-fanout", type=int, default=8, help="most inputs on one spare tie cell")
    parser.add_argument("--override", nargs="*", default=[], help="CHAIN=LENGTH, to try a wrong expectation")
    parser.add_argument("--plusargs", help="write the expected lengths here")
    parser.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        print(f"trace: reading {path}")
        parse(Path(path).read_text(), modules)
    if arguments.top not in modules:
        sys.exit(f"trace: no module {arguments.top}")
    design = Design(modules, cell_library(arguments.models), arguments.top)

    # Walk every chain back from its output
    chains = []
    problems = []
    on_chain = {}
    for index in range(arguments.chains):
        out_bit = f"scan_out[{index}]"
        try:
            start, flops, inverted = design.trace(out_bit)
        except NetlistError as error:
            problems.append(f"chain {index}: {error}")
            chains.append({"index": index, "length": None, "inverted": 0, "flops": []})
            continue
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index}: {out_bit} traces back to {start}")
        shared = [flop for flop in flops if flop in on_chain]
        if shared:
            problems.append(f"chain {index}: {len(shared)} flops also on chain {on_chain[shared[0]]}, "
                            f"first {shared[0]}")
        for flop in flops:
            on_chain.setdefault(flop, index)
        chains.append({"index": index, "length": len(flops), "inverted": inverted,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else "", "flops": flops})
        print(f"trace: chain {index:2d} {start} -> {out_bit}: {len(flops)} flops"
              + (" (inverted)" if inverted else ""))

    # Check that every working flop is on a chain
    flops = design.scan_flops()
    spare_flops = [flop for flop in flops if flop[3].startswith("spare_")]
    working = [flop for flop in flops if not flop[3].startswith("spare_")]
    plain = [name for name, cell, _, _ in working if not SCAN_CELLS.match(cell)]
    missing = [name for name, cell, _, _ in working if SCAN_CELLS.match(cell) and name not in on_chain]
    print(f"trace: {len(working) - len(plain)} scan flops, {len(on_chain)} on chains, "
          f"{len(plain)} flops without scan, {len(spare_flops)} spare flops")
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    # Read the list of used spares
    # Without a list no spare is used, but a list that was named must be read.
    used = set()
    if arguments.spares_used:
        try:
            used = set(read_used_spares(arguments.spares_used))
        except OSError as error:
            problems.append(f"list of used spares {arguments.spares_used} cannot be read ({error.strerror})")
        else:
            print(f"trace: {len(used)} used spares listed in {arguments.spares_used}")
    else:
        print("trace: no list of used spares, so every spare must be tied and unloaded")

    # Sort every spare_ cell into tie cells, used spares and tied spares
    cells = design.leaf_cells()
    by_name = {full: cell for full, cell, _, _, _ in cells}
    for name in sorted(used):
        if name not in by_name:
            problems.append(f"listed spare {name} is no cell of {arguments.top}")
        elif not name.split("/")[-1].startswith("spare_") or any(
                pattern.match(by_name[name]) for pattern in TIE_CELLS.values()):
            problems.append(f"listed spare {name} is a {by_name[name]}, not a spare gate or flop")
    spare_cells = {(module_name, instance) for _, cell, module_name, instance, _ in cells
                   if instance.startswith("spare_") and not any(p.match(cell) for p in TIE_CELLS.values())}
    levels = {}
    for name, cell, module_name, instance, path in cells:
        if not instance.startswith("spare_"):
            continue
        count = levels.setdefault(path, {"used": 0, "flops": 0, "gates": 0, "broken": 0, "ties": 0})
        if any(pattern.match(cell) for pattern in TIE_CELLS.values()):
            count["ties"] += 1
            faults = design.tie_faults(module_name, instance, cell, spare_cells, arguments.tie_fanout)
            for fault in faults:
                problems.append(f"spare tie cell {name} {fault}")
            count["broken"] += bool(faults)
            continue
        kind = "flop" if FLOP_CELLS.match(cell) else "gate"
        faults = design.spare_faults(module_name, instance, cell, used=name in used)
        if kind == "flop" and name in used and name not in on_chain:
            faults.append("is listed as used, but is on no chain")
        elif kind == "flop" and name not in used and name in on_chain:
            faults.append(f"is on chain {on_chain[name]}")
        for fault in faults:
            problems.append(f"spare {kind} {name} {fault}")
        if faults:
            count["broken"] += 1
        elif name in used:
            count["used"] += 1
        else:
            count[kind + "s"] += 1
    for path, count in sorted(levels.items()):
        print(f"trace: spares in {path.rstrip('/') or arguments.top}: {count['used']} used, "
              f"{count['flops'] + count['gates']} tied and unloaded ({count['flops']} flops, {count['gates']} gates), "
              f"{count['broken']} breaking the rule, {count['ties']} tie cells")
    if not levels:
        print(f"trace: no spare cells in {arguments.top}")

    # Count the spare flops against the layout's record
    # Each tile instance holds the tile's own spares.
    made = spare_flop_count(arguments.stitch_log)
    tile_made = spare_flop_count(arguments.tile_log) if arguments.tile_chains else 0
    if made is None or tile_made is None:
        print("trace: no spare cell record in the layout logs, so the spare flops are not counted")
    elif made + tile_made * arguments.tile_chains // 2 != len(spare_flops):
        problems.append(f"{len(spare_flops)} spare flops, the layout made "
                        f"{made + tile_made * arguments.tile_chains // 2}")

    # Take the expected lengths from the stitch step or from the reference
    # Chains below --tile-chains run through the tiles, two to a tile, and
    # expect the tile's own lengths.
    reference = {}
    if arguments.reference:
        try:
            recorded = json.loads(Path(arguments.reference).read_text())
        except (OSError, ValueError) as error:
            recorded = None
            problems.append(f"reference {arguments.reference} cannot be read ({error})")
        if recorded is not None and recorded.get("problems"):
            problems.append(f"reference {arguments.reference} records {len(recorded['problems'])} problems")
        for chain in (recorded or {}).get("chains", []):
            if chain.get("length") is not None and chain.get("flops"):
                reference[chain["index"]] = chain
        missing_chains = [chain["index"] for chain in chains if chain["index"] not in reference]
        if recorded is not None and missing_chains:
            problems.append(f"reference {arguments.reference} has no traced chain {missing_chains[0]}")
        stitched = {index: chain["length"] for index, chain in reference.items()}
        print(f"trace: expected lengths and flop order from {arguments.reference}")
    else:
        stitched = stitch_lengths(arguments.stitch_log)
        tile = stitch_lengths(arguments.tile_log)
        for index in range(arguments.tile_chains):
            if index % 2 in tile:
                stitched[index] = tile[index % 2]
    for item in arguments.override:
        index, length = item.split("=")
        stitched[int(index)] = int(length)
        print(f"trace: chain {index} expects {length} flops by override")
    for chain in chains:
        index = chain["index"]
        chain["expected"] = stitched.get(index, chain["length"])
        if index not in stitched:
            print(f"trace: chain {index} has no stitch record, so it expects its traced length")
        elif chain["length"] is not None and chain["length"] != chain["expected"]:
            problems.append(f"chain {index}: traced {chain['length']} flops, expected {chain['expected']}")
        if index in reference and chain["length"] is not None:
            order = reference[index]["flops"]
            for position, (have, want) in enumerate(zip(chain["flops"], order)):
                if have != want:
                    problems.append(f"chain {index}: flop {position} from scan_in is {have}, the reference has {want}")
                    break
            else:
                if len(chain["flops"]) == len(order):
                    print(f"trace: chain {index} holds the reference's {len(order)} flops in its order")
    if arguments.plusargs:
        if any(chain["expected"] is None for chain in chains):
            problems.append("no expected length for every chain, so nothing can be simulated")
        else:
            Path(arguments.plusargs).write_text("".join(
                f"+length{chain['index']}={chain['expected']} +inverted{chain['index']}={chain['inverted']}\n"
                for chain in chains))

    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"chains": chains, "problems": problems,
                                                    "scan_flops": len(working) - len(plain),
                                                    "plain_flops": len(plain),
                                                    "spare_flops": len(spare_flops),
                                                    "spares_used": sorted(used)}, indent=1) + "\n")
    for problem in problems:
        print(f"trace: ERROR {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
