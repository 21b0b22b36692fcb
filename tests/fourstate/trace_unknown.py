#!/usr/bin/env python3
# Unknown-value trace of a gate-level run

import argparse
import bisect
import collections
import re
import sys

UNKNOWN = ('x', 'z')


class TraceError(Exception):
    pass


def log(message):
    print(f"trace: {message}", flush=True)


# Read Verilog text into statements

TOKEN = re.compile(r"\\\S+|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},.:;=#]")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def statements(text):
    tokens = []
    position = 0
    text = strip_comments(text)
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f"unparsed text near {text[position:position + 60]!r}")
        tokens.append(match.group(0))
        position = match.end()
        if tokens[-1] == ';' or tokens[-1] == 'endmodule':
            yield tokens
            tokens = []
    if tokens:
        raise TraceError(f"text ends inside a statement: {' '.join(tokens[:12])}")


def name_of(token):
    return token[1:] if token.startswith('\\') else token


# Read port directions of library cells and blocks

def read_ports(path):
    modules = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"`\w+[^\n]*", " ", strip_comments(text))
    text = re.sub(r"\b(endmodule|endprimitive)\b", r"\1;", text)
    for line in re.split(r";", text):
        words = line.split()
        if not words:
            continue
        if words[0] == 'module' and len(words) > 1:
            current = re.split(r"[\s(#]", words[1])[0]
            modules[current] = {}
            header = ' '.join(words[2:])
            for direction, width, names in re.findall(
                    r"\b(input|output|inout)\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([\w\s,]+)", header):
                for port in re.findall(r"\w+", names):
                    if port not in ('input', 'output', 'inout', 'wire', 'reg', 'logic'):
                        modules[current][port] = (direction, width)
            continue
        if words[0] in ('endmodule', 'endprimitive'):
            current = None
            continue
        if current is None:
            continue
        match = re.match(r"\s*(input|output|inout)\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*(.*)$", line, re.S)
        if match:
            for port in re.findall(r"\\\S+|\w+", match.group(3)):
                modules[current][name_of(port)] = (match.group(1), match.group(2))
    return modules


def span(width):
    if not width:
        return None
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
    if not match:
        raise TraceError(f"unparsed range {width}")
    return int(match.group(1)), int(match.group(2))


def bits_of(name, width):
    bounds = span(width)
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Read one module of a structural netlist

class Netlist:
    def __init__(self, path, module, library, cell_prefix):
        self.module = module
        self.cell_prefix = cell_prefix
        self.library = library
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        found = False
        with open(path) as handle:
            text = handle.read()
        inside = False
        for tokens in statements(text):
            keyword = tokens[0]
            if keyword == 'module':
                inside = name_of(tokens[1]) == module
                found = found or inside
                continue
            if not inside:
                continue
            if keyword == 'endmodule':
                inside = False
            elif keyword in ('input', 'output', 'inout', 'wire'):
                self.declare(tokens)
            elif keyword == 'assign':
                self.assign(tokens)
            else:
                self.instance(tokens)
        if not found:
            raise TraceError(f"module {module} not found in {path}")
        for name, direction in self.ports.items():
            for bit in bits_of(name, self.widths.get(name)):
                if direction == 'input':
                    self.drive(bit, ('port', name, bit))

    def declare(self, tokens):
        body = tokens[1:-1]
        width = None
        if body and body[0] == '[':
            close = body.index(']')
            width = ''.join(body[:close + 1])
            body = body[close + 1:]
        for token in body:
            if token == ',':
                continue
            if token in '()[]{};=.:#':
                raise TraceError(f"unparsed declaration {' '.join(tokens)}")
            name = name_of(token)
            if width:
                self.widths[name] = width
            if tokens[0] != 'wire':
                self.ports[name] = tokens[0]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == '{':
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ',':
                    position += 1
                elif tokens[position] == '}':
                    return bits, position + 1
                else:
                    raise TraceError(f"unparsed concatenation near {tokens[position]}")
        if "'" in token:
            size, value = token.split("'")
            radix = value[0].lower()
            digits = value[1:].replace('_', '').lower()
            if radix == 'b':
                text = digits
            elif radix == 'h':
                text = ''.join(format(int(digit, 16), '04b') if digit not in 'xz' else digit * 4 for digit in digits)
            elif radix == 'd':
                text = format(int(digits), 'b')
            else:
                raise TraceError(f"unparsed constant {token}")
            text = text.rjust(int(size), '0')[-int(size):]
            return [f"const{bit}" for bit in text], position + 1
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            if tokens[position + 2] == ']':
                return [f"{name}[{tokens[position + 1]}]"], position + 3
            if tokens[position + 2] == ':' and tokens[position + 4] == ']':
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
            raise TraceError(f"unparsed select of {name}")
        return bits_of(name, self.widths.get(name)), position

    def drive(self, net, source):
        if net.startswith('const'):
            return
        if net in self.driver and self.driver[net] != source:
            raise TraceError(f"net {net} has two drivers")
        self.driver[net] = source

    def assign(self, tokens):
        left, position = self.expression(tokens, 1)
        if tokens[position] != '=':
            raise TraceError(f"unparsed assign {' '.join(tokens)}")
        right, position = self.expression(tokens, position + 1)
        if tokens[position] != ';' or len(left) != len(right):
            raise TraceError(f"unparsed assign {' '.join(tokens)}")
        for target, source in zip(left, right):
            self.drive(target, ('assign', source))

    def instance(self, tokens):
        cell = name_of(tokens[0])
        if cell not in self.library:
            raise TraceError(f"unknown cell or block {cell}")
        if tokens[1] == '#':
            raise TraceError(f"parameters on {cell} are not read")
        name = name_of(tokens[1])
        if tokens[2] != '(':
            raise TraceError(f"unparsed instance {' '.join(tokens[:8])}")
        pins = {}
        position = 3
        while tokens[position] != ')':
            if tokens[position] == ',':
                position += 1
                continue
            if tokens[position] != '.':
                raise TraceError(f"instance {name} connects by order")
            pin = name_of(tokens[position + 1])
            if tokens[position + 2] != '(':
                raise TraceError(f"unparsed pin {pin} of {name}")
            if tokens[position + 3] == ')':
                pins[pin] = []
                position += 4
                continue
            bits, position = self.expression(tokens, position + 3)
            if tokens[position] != ')':
                raise TraceError(f"unparsed pin {pin} of {name}")
            pins[pin] = bits
            position += 1
        ports = self.library[cell]
        for pin, bits in pins.items():
            if pin not in ports:
                raise TraceError(f"{cell} has no pin {pin}")
            direction, width = ports[pin]
            expected = len(bits_of(pin, width))
            if len(bits) != expected:
                raise TraceError(f"pin {pin} of {name} has {len(bits)} bits, {cell} has {expected}")
            for index, net in enumerate(bits):
                pin_bit = pin if expected == 1 else bits_of(pin, width)[index]
                if direction == 'output':
                    self.drive(net, ('cell', name, pin_bit))
                else:
                    self.sinks[net].append((name, pin_bit))
        self.instances[name] = (cell, {pin: bits for pin, bits in pins.items()})

    def kind(self, name):
        cell, pins = self.instances[name]
        ports = self.library[cell]
        if 'GCLK' in ports:
            return 'gate'
        if 'CLK' in ports and ('Q' in ports or 'Q_N' in ports):
            return 'flop'
        if ('GATE' in ports or 'GATE_N' in ports) and 'Q' in ports:
            return 'latch'
        if cell.startswith(self.cell_prefix):
            return 'logic'
        return 'block'

    def pin(self, name, pin):
        bits = self.instances[name][1].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise TraceError(f"pin {pin} of {name} is a bus")
        return bits[0]


# Read the value changes of one scope

class Dump:
    def __init__(self, path, scope, wanted, inner):
        self.times = {}
        self.values = {}
        codes = collections.defaultdict(list)
        stack = []
        target = scope.split('.')
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == '$scope':
                    stack.append(words[2])
                elif words[0] == '$upscope':
                    stack.pop()
                elif words[0] == '$var':
                    width = int(words[2])
                    code = words[3]
                    reference = name_of(words[4])
                    if stack == target:
                        names = bits_of(reference, words[5] if width > 1 and words[5].startswith('[') else None) \
                            if width > 1 else [reference]
                        if len(names) != width:
                            raise TraceError(f"unparsed dump variable {line.strip()}")
                        for index, bit in enumerate(names):
                            if bit in wanted:
                                codes[code].append((bit, index, width))
                    elif stack[:-1] == target and stack[-1] in inner and width == 1:
                        codes[code].append((f"{stack[-1]}/{reference}", 0, 1))
                elif words[0] == '$enddefinitions':
                    break
            else:
                raise TraceError(f"{path} has no end of definitions")
            for code, names in codes.items():
                for bit, index, width in names:
                    self.times[bit] = []
                    self.values[bit] = []
            time = 0
            for line in handle:
                if not line or line[0] == '$':
                    continue
                first = line[0]
                if first == '#':
                    time = int(line[1:])
                elif first in '01xzXZ':
                    code = line[1:].rstrip('\n')
                    for bit, index, width in codes.get(code, ()):
                        self.record(bit, time, first.lower())
                elif first in 'bB':
                    value, code = line[1:].split()
                    for bit, index, width in codes.get(code, ()):
                        text = value.lower().rjust(width, value[0] if value[0] in 'xz' else '0')
                        self.record(bit, time, text[index])
                elif first in 'rR':
                    continue
                elif line.strip():
                    raise TraceError(f"unparsed dump line {line.strip()[:60]}")
        self.end = time
        missing = sorted(bit for bit in wanted if bit not in self.times)
        if missing:
            raise TraceError(f"{len(missing)} nets missing from the dump, first {missing[:3]}")

    def record(self, bit, time, value):
        times = self.times[bit]
        values = self.values[bit]
        if times and times[-1] == time:
            values[-1] = value
        elif not values or values[-1] != value:
            times.append(time)
            values.append(value)

    def at(self, bit, time):
        times = self.times[bit]
        index = bisect.bisect_right(times, time) - 1
        return self.values[bit][index] if index >= 0 else 'x'

    def before(self, bit, time):
        times = self.times[bit]
        index = bisect.bisect_left(times, time) - 1
        return self.values[bit][index] if index >= 0 else 'x'

    def changes(self, bit, end):
        times = self.times[bit]
        stop = bisect.bisect_right(times, end)
        return list(zip(times[:stop], self.values[bit][:stop]))


def value_at(dump, net, time, strict):
    if net.startswith('const'):
        return net[5:]
    return dump.before(net, time) if strict else dump.at(net, time)


# Read the cells' functions from Liberty

def group_body(text, start):
    opening = text.index('{', start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise TraceError("unbalanced braces in the Liberty file")


def read_functions(path):
    functions = {}
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.start())
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            block = group_body(body, pin.start())
            top_level = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", block))
            direction = re.search(r"direction\s*:\s*\"?(\w+)", top_level)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", top_level)
            if direction and direction.group(1) == 'output' and function:
                functions[(match.group(1), pin.group(1))] = parse_function(function.group(1))
    if not functions:
        raise TraceError(f"no cell function in {path}")
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = either()
            if take() != ')':
                raise TraceError(f"unparsed function {text}")
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif re.match(r"[A-Za-z_]", token or ''):
            node = ('pin', token)
        else:
            raise TraceError(f"unparsed function {text}")
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise TraceError(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def responsible(tree, values):
    unknown = sorted(pin for pin, value in values.items() if value in UNKNOWN)
    fixed = {pin: int(value) for pin, value in values.items() if value not in UNKNOWN}
    results = set()
    matter = set()
    for code in range(1 << len(unknown)):
        trial = dict(fixed)
        for index, pin in enumerate(unknown):
            trial[pin] = (code >> index) & 1
        result = evaluate(tree, trial)
        results.add(result)
        for index, pin in enumerate(unknown):
            if not (code >> index) & 1:
                trial[pin] = 1
                if evaluate(tree, trial) != result:
                    matter.add(pin)
                trial[pin] = 0
    return matter, len(results) == 1


# Follow unknown values back through logic to registers, ports and blocks

def cone(netlist, dump, net, time, strict):
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith('const'):
            continue
        seen.add(net)
        if value_at(dump, net, time, strict) not in UNKNOWN:
            continue
        source = netlist.driver.get(net)
        if source is None:
            sources.add(('undriven', net))
        elif source[0] == 'port':
            sources.add(('port', source[2]))
        elif source[0] == 'assign':
            stack.append(source[1])
        else:
            name = source[1]
            kind = netlist.kind(name)
            if kind == 'logic':
                cell, pins = netlist.instances[name]
                inputs = {pin: bits[0] for pin, bits in pins.items()
                          if netlist.library[cell][pin][0] != 'output' and len(bits) == 1}
                tree = netlist.functions.get((cell, source[2]))
                if tree is None:
                    raise TraceError(f"no function for pin {source[2]} of {cell}")
                values = {pin: value_at(dump, bit, time, strict) for pin, bit in inputs.items()}
                matter, constant = responsible(tree, values)
                if constant:
                    sources.add(('model', f"{name}/{source[2]}"))
                stack.extend(inputs[pin] for pin in matter)
            elif kind == 'block':
                sources.add(('block', f"{name}/{source[2]}"))
            else:
                sources.add((kind, name))
    return sources


def rtl_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def clock_edges(dump, net, end):
    clean = []
    unknown = []
    previous = None
    for time, value in dump.changes(net, end):
        if previous == '0' and value == '1':
            clean.append(time)
        elif previous is not None and (previous, value) in (('0', 'x'), ('0', 'z'), ('x', '1'), ('z', '1')):
            unknown.append(time)
        previous = value
    return clean, unknown


def data_nets(netlist, dump, name, time):
    data = netlist.pin(name, 'D')
    scan = netlist.pin(name, 'SCD')
    enable = netlist.pin(name, 'SCE')
    if enable is None:
        return [data]
    select = value_at(dump, enable, time, True)
    if select == '0':
        return [data]
    if select == '1':
        return [scan]
    return [data, scan, enable]


def explain(netlist, dump, name, time):
    output = netlist.pin(name, 'Q') or netlist.pin(name, 'Q_N')
    clock = netlist.pin(name, 'CLK')
    history = [(t, v) for t, v in dump.changes(output, time) if t < time]
    start = 0
    for t, v in history:
        if v not in UNKNOWN:
            start = None
        elif start is None:
            start = t
    if start is None:
        return {'kind': 'known', 'time': time}
    clean, unknown = clock_edges(dump, clock, time - 1)
    reset = netlist.pin(name, 'RESET_B') or netlist.pin(name, 'SET_B')
    if start > 0:
        if start in clean:
            nets = data_nets(netlist, dump, name, start)
            sources = set().union(*(cone(netlist, dump, net, start, True) for net in nets))
            if not sources:
                return {'kind': 'unexplained', 'time': start}
            return {'kind': 'loaded', 'time': start, 'sources': sources}
        if start in unknown:
            return {'kind': 'unknown clock edge', 'time': start, 'clock': clock}
        if reset and value_at(dump, reset, start, False) in UNKNOWN:
            return {'kind': 'unknown reset', 'time': start, 'reset': reset}
        return {'kind': 'unexplained', 'time': start}
    if not clean:
        return {'kind': 'not loaded since power-up', 'time': 0, 'clock': clock}
    edge = clean[-1]
    nets = data_nets(netlist, dump, name, edge)
    sources = set().union(*(cone(netlist, dump, net, edge, True) for net in nets))
    if not sources:
        return {'kind': 'unexplained', 'time': edge}
    return {'kind': 'loaded', 'time': edge, 'sources': sources}


def clock_root(netlist, net):
    path = []
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return ('undriven', net), path
        if source[0] == 'port':
            return ('port', source[2]), path
        if source[0] == 'assign':
            net = source[1]
            continue
        name = source[1]
        kind = netlist.kind(name)
        cell, pins = netlist.instances[name]
        inputs = [bits[0] for pin, bits in pins.items()
                  if netlist.library[cell][pin][0] != 'output' and bits and not bits[0].startswith('const')]
        if kind == 'logic' and len(inputs) == 1:
            path.append(name)
            net = inputs[0]
            continue
        return (kind, name), path


def walk(netlist, dump, frontier):
    explained = {}
    outside = set()
    stages = []
    queue = sorted(frontier.items(), key=lambda item: item[1])
    while queue:
        stage = collections.defaultdict(set)
        next_queue = []
        for source, time in queue:
            kind, name = source
            if kind != 'flop':
                outside.add(source)
                continue
            if name in explained:
                continue
            reason = explain(netlist, dump, name, time)
            explained[name] = reason
            stage[rtl_name(name)].add(name)
            for item in reason.get('sources', ()):
                next_queue.append((item, reason['time']))
        if stage:
            stages.append(stage)
        queue = next_queue
        if len(stages) > 10000:
            raise TraceError("the walk does not end")
    return explained, outside, stages


def listing(members, limit=6):
    members = sorted(members)
    return ', '.join(members[:limit]) + (f" and {len(members) - limit} more" if len(members) > limit else '')


def report(netlist, dump, label, moment, explained, outside, stages):
    log(f"{label}: walk from {moment / 1000:.1f} ns")
    for index, stage in enumerate(stages):
        names = ', '.join(f"{group} ({len(members)})" for group, members in sorted(stage.items()))
        log(f"{label}: stage {index}: {names}")
    others = collections.defaultdict(set)
    for kind, name in outside:
        others[(kind, re.sub(r"\[\d+\]$", "", name))].add(name)
    for (kind, group), members in sorted(others.items()):
        log(f"{label}: also from {kind} {group} ({len(members)})")
    origins = {name: reason for name, reason in explained.items() if reason['kind'] != 'loaded'}
    groups = collections.defaultdict(list)
    for name, reason in origins.items():
        groups[(rtl_name(name), reason['kind'])].append(name)
    for (group, kind), members in sorted(groups.items()):
        reason = origins[members[0]]
        text = f"{label}: origin {group}, {len(members)} flops, {kind}"
        if kind in ('not loaded since power-up', 'unknown clock edge'):
            root, path = clock_root(netlist, reason['clock'])
            text += f", clock from {root[0]} {root[1]} through {len(path)} cells"
            if root[0] == 'gate':
                gate = root[1]
                enable = netlist.pin(gate, 'GATE')
                test = netlist.pin(gate, 'SCE')
                clean, unknown = clock_edges(dump, netlist.pin(gate, 'GCLK'), moment)
                text += (f", GATE {value_at(dump, enable, moment, False)} and SCE {value_at(dump, test, moment, False)}"
                         f" at {moment / 1000:.1f} ns, GCLK rose {len(clean)} times to 1 and {len(unknown)} times to x")
                log(text)
                feeding = cone(netlist, dump, enable, moment, False)
                log(f"{label}:   GATE unknown from: {', '.join(sorted({rtl_name(item[1]) for item in feeding})) or 'none'}")
                if kind == 'unknown clock edge':
                    onset = reason['time']
                    feeding = cone(netlist, dump, enable, onset, True)
                    log(f"{label}:   first unknown edge at {onset / 1000:.1f} ns, GATE then unknown from: "
                        f"{', '.join(sorted({item[0] + ' ' + rtl_name(item[1]) for item in feeding})) or 'none'}")
                log(f"{label}:   instances: {listing(members)}")
                continue
        log(text)
        log(f"{label}:   instances: {listing(members)}")
    unexplained = [name for name, reason in origins.items() if reason['kind'] in ('unexplained', 'known')]
    if unexplained:
        raise TraceError(f"{len(unexplained)} unknown flops not explained, first {unexplained[0]}")
    if not origins and not outside:
        raise TraceError("no origin found")
    log(f"{label}: {len(origins)} origin flops in {len({group for group, kind in groups})} signals, "
        f"{len(explained) - len(origins)} flops that copy them, {len(outside)} other sources")
    return origins, outside


def show(path, scope, names, limit):
    codes = {}
    widths = {}
    stack = []
    target = scope.split('.')
    changes = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                stack.append(words[2])
            elif words[0] == '$upscope':
                stack.pop()
            elif words[0] == '$var' and stack == target and name_of(words[4]) in names:
                codes[words[3]] = name_of(words[4])
                widths[name_of(words[4])] = int(words[2])
            elif words[0] == '$enddefinitions':
                break
        missing = sorted(set(names) - set(codes.values()))
        if missing:
            raise TraceError(f"{', '.join(missing)} not in {scope} of the dump")
        time = 0
        for line in handle:
            if line[0] == '#':
                time = int(line[1:])
                continue
            if line[0] in 'bB':
                value, code = line[1:].split()
            elif line[0] in '01xzXZ':
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code in codes and len(changes[codes[code]]) < limit:
                changes[codes[code]].append((time, value.lower()))
    for name in names:
        values = []
        for time, value in changes[name]:
            if widths[name] > 1 and not set(value) & set('xz'):
                value = str(int(value, 2))
            values.append(f"{value} at {time / 1000:.1f} ns")
        log(f"{name}: {', '.join(values)}")


def watch_bits(netlist, text):
    if '/' in text:
        instance, pin = text.split('/', 1)
        if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
            raise TraceError(f"{netlist.module} has no pin {text}")
        return netlist.instances[instance][1][pin]
    if text not in netlist.ports:
        raise TraceError(f"{netlist.module} has no port {text}")
    return bits_of(text, netlist.widths.get(text))


def main():
    parser = argparse.ArgumentParser(description="Trace unknown values of a gate-level run to their first registers")
    parser.add_argument('--netlist')
    parser.add_argument('--module')
    parser.add_argument('--library', action='append', default=[], help="Verilog of the cells and blocks")
    parser.add_argument('--liberty', help="Liberty of the cells, for their functions")
    parser.add_argument('--cell-prefix', default='sg13g2_')
    parser.add_argument('--dump', required=True)
    parser.add_argument('--scope', required=True, help="hierarchical path of the module's instance in the dump")
    parser.add_argument('--watch', help="port, or INSTANCE/PIN, whose unknown bits are traced")
    parser.add_argument('--valid', help="one-bit port or INSTANCE/PIN that qualifies the watched bits")
    parser.add_argument('--after', type=float, default=0.0, help="ns")
    parser.add_argument('--show', nargs='+', help="only list the first changes of these variables")
    parser.add_argument('--limit', type=int, default=6)
    args = parser.parse_args()

    try:
        if args.show:
            show(args.dump, args.scope, args.show, args.limit)
            return 0
        if not (args.netlist and args.module and args.library and args.liberty and args.watch):
            raise TraceError("a trace needs --netlist, --module, --library, --liberty and --watch")
        library = {}
        for path in args.library:
            library.update(read_ports(path))
        log(f"{len(library)} cells and blocks read")
        netlist = Netlist(args.netlist, args.module, library, args.cell_prefix)
        netlist.functions = read_functions(args.liberty)
        log(f"{len(netlist.functions)} cell functions read")
        kinds = collections.Counter(netlist.kind(name) for name in netlist.instances)
        log(f"{args.module}: {len(netlist.instances)} instances, {kinds['flop']} flops, {kinds['gate']} clock gates, "
            f"{kinds['latch']} latches, {kinds['block']} blocks")
        watched = watch_bits(netlist, args.watch)
        valid = watch_bits(netlist, args.valid)[0] if args.valid else None

        gates = {name for name in netlist.instances if netlist.kind(name) == 'gate'}
        wanted = {net for net in set(netlist.driver) | set(netlist.sinks) | set(watched) if not net.startswith('const')}
        dump = Dump(args.dump, args.scope, wanted, gates)
        log(f"dump read: {len(wanted)} nets of {args.scope} up to {dump.end / 1000:.1f} ns")

        # Find the changes with unknown watched bits
        after = int(args.after * 1000)
        candidates = sorted({t for bit in watched for t, v in dump.changes(bit, dump.end) if t >= after}
                            | ({t for t, v in dump.changes(valid, dump.end) if t >= after} if valid else set())
                            | {after, dump.end})
        moments = []
        for time in candidates:
            if valid and dump.at(valid, time) != '1':
                continue
            unknown_bits = [bit for bit in watched if dump.at(bit, time) in UNKNOWN]
            if unknown_bits:
                moments.append((time, unknown_bits))
        if not moments:
            log(f"{args.watch} is never unknown after {args.after} ns")
            print("trace: nothing to trace")
            return 0
        outputs = {name: netlist.pin(name, 'Q') or netlist.pin(name, 'Q_N')
                   for name in netlist.instances if netlist.kind(name) == 'flop'}
        for label, (moment, bits) in (('first', moments[0]), ('last', moments[-1])):
            unknown_flops = sum(1 for net in outputs.values() if net and dump.at(net, moment) in UNKNOWN)
            log(f"{label}: {len(bits)} of {len(watched)} bits of {args.watch} and {unknown_flops} of {len(outputs)} "
                f"flops unknown at {moment / 1000:.1f} ns")

        # Walk back one register stage at a time, from the first and the last unknown output
        found = {}
        others = set()
        for label, (moment, bits) in (('first', moments[0]), ('last', moments[-1])):
            frontier = {}
            for bit in bits:
                for source in cone(netlist, dump, bit, moment, False):
                    frontier.setdefault(source, moment + 1)
            explained, outside, stages = walk(netlist, dump, frontier)
            origins, outside = report(netlist, dump, label, moment, explained, outside, stages)
            found.update(origins)
            others |= outside
        # List every flop that is unknown at the end and never saw a clean clock edge
        moment = moments[-1][0]
        idle = collections.defaultdict(list)
        for name, net in outputs.items():
            if net and dump.at(net, moment) in UNKNOWN:
                clean, unknown = clock_edges(dump, netlist.pin(name, 'CLK'), moment)
                if not clean:
                    root, path = clock_root(netlist, netlist.pin(name, 'CLK'))
                    idle[(rtl_name(name), root[1])].append(name)
        for (group, root), members in sorted(idle.items()):
            use = 'traced above' if group in {rtl_name(name) for name in found} else 'not on a traced path'
            log(f"never clocked: {group} ({len(members)} flops) behind {root}, {use}")

        names = sorted({rtl_name(name) for name in found}
                       | {kind + ' ' + re.sub(r"\[\d+\]$", "", name) for kind, name in others if kind != 'port'})
        ports = sorted({re.sub(r"\[\d+\]$", "", name) for kind, name in others if kind == 'port'})
        print(f"trace: origins {', '.join(names) or 'none'}; inputs {', '.join(ports) or 'none'}")
        return 0
    except (TraceError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"trace: FAIL, {type(error).__name__}: {error}")
        return 1


if __name__ == '__main__':
    sys.exit(main())
