#!/usr/bin/env python3
# Nets of two DEFs whose pins or wires differ

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s+- (\S+)")
LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
VIA = re.compile(r"\)\s+(\w+)\s*(?:;|$)")


def read_nets(path):
    """Pins, wiring text and use of every net in the NETS section."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = STATEMENT.match(line)
            if match:
                name = match.group(1)
                lines = [line.strip()]
                nets[name] = lines
            elif name is not None:
                lines.append(line.strip())
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    result = {}
    for name, text in nets.items():
        joined = " ".join(text)
        head, _, wiring = joined.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        use = re.search(r"\+ USE (\w+)", joined)
        result[name] = (pins, wiring.strip(), use.group(1) if use else "SIGNAL")
    return result


def wiring_layers(wiring):
    layers = set(LAYER.findall("ROUTED " + wiring))
    layers |= {via.split("_")[0] for via in re.findall(r"\b(Via\w+|TopVia\w+)\b", wiring)}
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print(f"nets: reading {arguments.start}")
    start = read_nets(arguments.start)
    print(f"nets: reading {arguments.final}")
    final = read_nets(arguments.final)
    if not start or not final:
        print("nets: ERROR a DEF has no nets")
        return 1

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    reconnected = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    rerouted = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    clocks = [name for name in rerouted if start[name][2] == "CLOCK" or final[name][2] == "CLOCK"]
    layers = {}
    for name in rerouted + added:
        before = start[name][1] if name in start else ""
        for layer in wiring_layers(before) | wiring_layers(final[name][1]):
            layers[layer] = layers.get(layer, 0) + 1

    points = []
    for name in rerouted + added:
        for wiring in (start[name][1] if name in start else "", final[name][1]):
            wiring = re.sub(r"RECT \([^)]*\)", "", wiring)
            points += [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", wiring)]
    lines = []
    if points:
        units = 1000
        box = (min(x for x, _ in points) / units, min(y for _, y in points) / units,
               max(x for x, _ in points) / units, max(y for _, y in points) / units)
        lines.append("window {:.3f} {:.3f} {:.3f} {:.3f}".format(*box))
        print("nets: changed wiring lies within ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*box))
    lines += [f"added {name}" for name in added] + [f"removed {name}" for name in removed]
    lines += [f"pins changed {name}" for name in reconnected]
    lines += [f"rerouted {name}{' (clock)' if name in clocks else ''}" for name in rerouted]
    with open(arguments.report, "w") as report:
        report.write("".join(f"{line}\n" for line in lines))

    print(f"nets: {len(start)} nets before, {len(final)} after, {len(added)} added, {len(removed)} removed")
    print(f"nets: {len(reconnected)} with changed pins, {len(rerouted)} rerouted, {len(clocks)} clock nets rerouted")
    print(f"nets: layers of the rerouted wires, before or after: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    unrouted = [name for name in reconnected + added if final[name][1] == "" and len(final[name][0]) > 1]
    failed = False
    for name in unrouted:
        print(f"nets: ERROR {name} has pins and no wires")
        failed = True
    for name in clocks:
        print(f"nets: ERROR clock net {name} was rerouted")
        failed = True
    print("nets: FAIL" if failed else "nets: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
