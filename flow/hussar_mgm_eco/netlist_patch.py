#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
SEQUENTIAL_PINS = {"CLK", "GATE"}


class Netlist:
    def __init__(self, path, macro_outputs):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(Path(path).read_text(), macro_outputs)

    def read(self, text, macro_outputs):
        body = text[text.index(";") + 1:]
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, flags=re.M):
            for name in names.split(","):
                self.ports[name.strip()] = kind
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
        for cell, name, connections in instance.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.cells[name] = (cell, pins)
            outputs = macro_outputs.get(cell, OUTPUT_PINS)
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        cell, pins = self.cells[name]
        return bool(SEQUENTIAL_PINS & pins.keys()) or cell.startswith("RM_") or cell == "mgm_tile"

    def boundary(self, net):
        """The start of a net seen through buffers, or None for logic."""
        while True:
            base = re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())
            if net in self.ports or base in self.ports:
                return ("port", net)
            if net in ("1'b0", "1'b1"):
                return ("const", net)
            if net not in self.driver:
                return ("undriven", net)
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                return ("const", cell)
            if self.sequential(name):
                return ("reg", name, pin)
            if BUFFERS.match(cell):
                net = pins["A"]
                continue
            return None


def macro_pin_directions(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        text = Path(path).read_text(errors="replace")
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, flags=re.M | re.S):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


WIDTH = 1024
MASK = (1 << WIDTH) - 1


def cell_functions(liberty):
    """Output functions of the kit's combinational cells, as Python expressions."""
    functions = defaultdict(dict)
    text = Path(liberty).read_text(errors="replace")
    for match in re.finditer(r"^\s*cell\s*\(\"?(\w+)\"?\)", text, flags=re.M):
        cell = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        for pin, function in re.findall(r"pin\s*\(\"?(\w+)\"?\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body, flags=re.S):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = re.sub(r"\b(?!0\b|1\b)(\w+)\b", r"v['\1']", expression)
    return functions


class Values:
    """Random simulation of the logic between registers, ports and macros."""

    def __init__(self, netlist, functions, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.seed = seed

    def start_value(self, start):
        if start[0] == "const":
            return MASK if start[1] in ("sg13g2_tiehi", "1'b1") else 0
        key = "/".join(str(part).lstrip("\\").strip() for part in start)
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            start = self.netlist.boundary(current)
            if start is not None:
                self.memo[current] = self.start_value(start)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p != pin}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if pin not in self.functions.get(cell, {}):
                raise SystemExit(f"patch: ERROR no function for {cell} {pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(self.functions[cell][pin], {"v": values}) & MASK
            stack.pop()
        return self.memo[net]


def cone(netlist, net, existing):
    """Gates between a pin's net and its boundary, buffers left out."""
    gates = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or netlist.boundary(current) is not None:
            continue
        if logic_net(netlist, current) in existing:
            continue
        seen.add(current)
        name, pin = netlist.driver[current]
        gates.append(name)
        cell, pins = netlist.cells[name]
        stack.extend(n for p, n in pins.items() if p != pin)
    return gates


def db_name(name):
    name = name.lstrip("\\").strip()
    return name.replace("[", "\\[").replace("]", "\\]")


def logic_net(netlist, net):
    """The net after buffers, which the copy uses in their place."""
    start = netlist.boundary(net)
    while start is None and BUFFERS.match(netlist.cells[netlist.driver[net][0]][0]):
        net = netlist.cells[netlist.driver[net][0]][1]["A"]
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros")
    parser.add_argument("--liberty", required=True, help="Liberty of the kit's cells, for their functions")
    parser.add_argument("--out", required=True, help="patch for the layout, as Tcl lists")
    arguments = parser.parse_args()

    macro_outputs = macro_pin_directions(arguments.lef)
    old = Netlist(arguments.old, macro_outputs)
    new = Netlist(arguments.new, macro_outputs)
    functions = cell_functions(arguments.liberty)
    old_signatures = Values(old, functions)
    new_signatures = Values(new, functions)
    print(f"patch: {len(old.cells)} cells before, {len(new.cells)} after")

    # Compare every register's inputs, by name
    changed = []
    added = []
    for name in sorted(new.cells):
        if not new.sequential(name):
            continue
        cell, pins = new.cells[name]
        if name not in old.cells:
            added.append(name)
            continue
        old_pins = old.cells[name][1]
        outputs = macro_outputs.get(cell, OUTPUT_PINS)
        for pin, net in sorted(pins.items()):
            if re.sub(r"\[\d+\]$", "", pin) in outputs or pin not in old_pins:
                continue
            if new_signatures.of(net) != old_signatures.of(old_pins[pin]):
                changed.append((name, pin))
    removed = sorted(name for name in old.cells if old.sequential(name) and name not in new.cells)
    for name, pin in changed:
        print(f"patch: changed input {name.strip()} {pin}")
    for name in added:
        print(f"patch: added register {name.strip()} ({new.cells[name][0]})")
    if removed:
        print(f"patch: ERROR registers removed: {' '.join(removed)}")
        return 1

    # Collect the gates of the changed and added inputs
    pins_to_copy = list(changed)
    for name in added:
        cell, pins = new.cells[name]
        pins_to_copy.extend((name, pin) for pin in sorted(pins) if pin not in OUTPUT_PINS)
    # Find the logic that the layout has already, by its simulated value
    by_value = {}
    for net, (name, pin) in old.driver.items():
        cell = old.cells[name][0]
        if old.boundary(net) is not None or BUFFERS.match(cell):
            continue
        value = old_signatures.of(net)
        if value not in (0, MASK):
            by_value.setdefault(value, (name, pin))
    existing = {}
    for net in list(new.driver):
        if new.boundary(net) is None and not BUFFERS.match(new.cells[new.driver[net][0]][0]):
            value = new_signatures.of(net)
            if value in by_value:
                existing[net] = by_value[value]

    gates = []
    for name, pin in pins_to_copy:
        for gate in cone(new, new.cells[name][1][pin], existing):
            if gate not in gates:
                gates.append(gate)
    print(f"patch: {len(gates)} gates to copy, {len(added)} registers to add")

    # Write the patch: new cells, their nets, and the pins to reconnect
    # A net of the copy is either made new or found at its boundary in the layout.
    lines = ["# generated by flow/hussar_mgm_eco/netlist_patch.py"]
    def net_reference(net):
        net = logic_net(new, net)
        start = new.boundary(net)
        if start is None and net in existing:
            name, pin = existing[net]
            return f"{{pin {{{db_name(name)}}} {pin}}}"
        if start is None:
            return f"{{new {db_name(net)}}}"
        if start[0] == "reg":
            return f"{{pin {{{db_name(start[1])}}} {start[2]}}}"
        if start[0] == "port":
            return f"{{port {{{db_name(start[1])}}}}}"
        if start[0] == "const":
            value = 1 if start[1] in ("sg13g2_tiehi", "1'b1") else 0
            return f"{{const {value}}}"
        raise SystemExit(f"patch: ERROR net {net} is undriven in the new netlist")

    lines.append("set eco_gates {")
    for gate in gates:
        cell, pins = new.cells[gate]
        connections = " ".join(f"{pin} {net_reference(net) if pin not in OUTPUT_PINS else '{new ' + db_name(net) + '}'}"
                               for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{db_name(gate)}}} {cell} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        cell, pins = new.cells[name]
        connections = " ".join(f"{pin} {net_reference(net) if pin not in OUTPUT_PINS else '{new ' + db_name(net) + '}'}"
                               for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{db_name(name)}}} {cell} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for name, pin in changed:
        lines.append(f"  {{{{{db_name(name)}}} {pin} {net_reference(new.cells[name][1][pin])}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"patch: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
