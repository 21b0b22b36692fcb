# Readers for sign-off's power outputs

import json
import os
import re
import sys
from collections import defaultdict

TOOL = os.path.basename(sys.argv[0]).rsplit(".", 1)[0]

SEQUENTIAL_MASTER = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna)")
TAP_MASTER = re.compile(r"^sg13g2_(tap|endcap|well)")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FLAT_NAME = re.compile(r"^_\d+_$")


def fail(message):
    print(f"{TOOL}: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def need(path):
    if not path or not os.path.isfile(path):
        fail(f"missing file {path}")
    if os.path.getsize(path) == 0:
        fail(f"empty file {path}")
    return path


def split_pin(name):
    instance, _, pin = name.rpartition(".")
    return instance, pin


# Per-instance table

def read_instances(path):
    need(path)
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": values[0],
                         "switching": values[1], "leakage": values[2], "total": values[3]})
    if not rows:
        fail(f"no instances in {path}")
    say(f"{len(rows)} instances from {path}")
    return rows


def read_figures(path):
    need(path)
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {path}")
    return figures


# Activity annotation

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    need(path)
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            # Stop at the loop that applies the table
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse '{line}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    say(f"{len(activity)} pins and ports with activity from {path}")
    return activity


# Pin directions from LEF

def read_lef_outputs(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        need(path)
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin = fields[1], None
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin:
                    (outputs if fields[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = pin = None
    if not outputs:
        fail("no output pins in the LEF files")
    return outputs, inputs


def kit_lefs(extra=()):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    library = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    return [os.path.join(library, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(library, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
            os.path.join(library, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x32_c2_bm_bist.lef")] + list(extra)


# Structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.ports = {}
        self.vectors = {}
        self.outputs = {}

    def driver(self, net):
        for instance, pin in self.nets.get(net, ()):
            if pin in self.outputs.get(self.masters[instance], ()):
                return instance, pin
        if self.ports.get(net) == "input":
            return None, net
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, ())
                if pin not in self.outputs.get(self.masters[instance], ())]

    def output_nets(self, instance):
        master = self.masters[instance]
        return [net for pin, net in self.pins[instance].items() if pin in self.outputs.get(master, ())]

    def input_nets(self, instance):
        master = self.masters[instance]
        return [net for pin, net in self.pins[instance].items() if pin not in self.outputs.get(master, ())]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, outputs, inputs):
    need(path)
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    netlist.outputs = outputs
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' near '{' '.join(tokens[position - 5:position + 5])}'")
        position += 1
        return token

    def skip_statement():
        while take() != ";":
            pass

    def net_reference():
        name = plain(take())
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            bit = take()
            take("]")
            return [f"{name}[{bit}]"]
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if "'" in name:
            return [None]
        return [name]

    def expression():
        if tokens[position] == "{":
            take("{")
            bits = []
            while True:
                bits += net_reference()
                if take() == "}":
                    return bits
        if tokens[position] == ")":
            return []
        return net_reference()

    module = None
    while position < len(tokens):
        token = take()
        if token == "module":
            module = take()
            skip_statement()
        elif token in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = plain(take())
                if span:
                    netlist.vectors[name] = span
                if token != "wire":
                    bits = [name] if not span else \
                        [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
                    for bit in bits:
                        netlist.ports[bit] = token
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            fail(f"{path}: assign statements are not handled")
        elif token == "endmodule":
            module = None
        else:
            master = token
            instance = plain(take())
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression()
                take(")")
                if len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, net in zip(names, bits):
                    if net is None:
                        continue
                    netlist.pins[instance][name] = net
                    netlist.nets[net].append((instance, name))
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.masters[instance] = master
    if module is not None or not netlist.masters:
        fail(f"{path}: no complete module")
    unknown = sorted({master for master in netlist.masters.values() if master not in outputs and master not in inputs})
    if unknown:
        fail(f"{path}: no LEF pins for {', '.join(unknown[:5])}")
    say(f"{len(netlist.masters)} instances, {len(netlist.nets)} nets, {len(netlist.ports)} port bits from {path}")
    return netlist


# Net capacitance from SPEF

def read_spef_caps(path):
    need(path)
    names = {}
    caps = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}.get(fields[2].upper())
                if unit is None:
                    fail(f"{path}: unknown capacitance unit '{line.strip()}'")
                scale = float(fields[1]) * unit
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot parse '{line.strip()}'")
                key = fields[1]
                name = names.get(key, key)
                caps[name.replace("\\", "")] = float(fields[2])
            elif line.startswith("*") and not caps and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if scale is None or not caps:
        fail(f"{path}: no *C_UNIT or no *D_NET lines")
    say(f"{len(caps)} nets with capacitance from {path}")
    return {name: value * scale for name, value in caps.items()}


# Clock network

def clock_network(netlist, root):
    # Trace the clock from its port through buffers and gates.
    clock_nets = set()
    clock_cells = set()
    gate_of_net = {root: None}
    frontier = [root]
    while frontier:
        net = frontier.pop()
        clock_nets.add(net)
        for instance, pin in netlist.loads(net):
            master = netlist.masters[instance]
            if instance in clock_cells:
                continue
            if GATE_MASTER.match(master) and pin == "CLK":
                owner = instance
            elif BUFFER_MASTER.match(master) or master.startswith("sg13g2_mux2"):
                owner = gate_of_net[net]
            else:
                continue
            clock_cells.add(instance)
            for out in netlist.output_nets(instance):
                gate_of_net[out] = owner
                frontier.append(out)
    return clock_nets, clock_cells, gate_of_net


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)
