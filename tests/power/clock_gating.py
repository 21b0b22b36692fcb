#!/usr/bin/env python3
# Clock gates, their registers and idle clock edges

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_data import (GATE_MASTER, SEQUENTIAL_MASTER, clock_network, fail, kit_lefs, read_activity,
                        read_instances, read_lef_outputs, read_netlist, register_group, say)

CLOCK_PIN = "CLK"
OUTPUT_PIN = "Q"


def merge_lanes(name):
    # Show the sixteen lanes as one group
    return re.sub(r"^g_lane\[\d+\]", "g_lane[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Report clock gating and idle clock edges of a power run.")
    parser.add_argument("--run", required=True, help="sign-off output folder of a power run")
    parser.add_argument("--netlist", help="final netlist; default: the run's layout/final.v")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    parser.add_argument("--json", help="write the tables here")
    arguments = parser.parse_args()

    rows = {row["instance"]: row for row in read_instances(os.path.join(arguments.run, "power", "instances.tsv"))}
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    outputs, inputs = read_lef_outputs(kit_lefs(arguments.lef))
    netlist = read_netlist(arguments.netlist or os.path.join(arguments.run, "layout", "final.v"), outputs, inputs)

    if arguments.clock not in activity:
        fail(f"no activity for the clock port {arguments.clock}")
    clock_edges = activity[arguments.clock][0] / 2
    say(f"clock {arguments.clock}: {clock_edges:.4g} rising edges per second")

    # Trace the tree
    clock_nets, clock_cells, gate_of_net = clock_network(netlist, arguments.clock)
    gates = sorted(name for name in clock_cells if GATE_MASTER.match(netlist.masters[name]))
    say(f"{len(clock_cells)} clock cells, {len(gates)} clock gates")
    if not gates:
        fail("no clock gate in the tree")

    # Find each register's gate and activity
    registers = []
    for name, master in netlist.masters.items():
        if not SEQUENTIAL_MASTER.match(master) or GATE_MASTER.match(master):
            continue
        clock_net = netlist.pins[name].get(CLOCK_PIN)
        if clock_net not in clock_nets:
            continue
        if name not in rows:
            fail(f"register {name} is not in the power table")
        for pin in (CLOCK_PIN, OUTPUT_PIN):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name}.{pin}")
        registers.append({"name": name, "gate": gate_of_net.get(clock_net),
                          "edges": activity[f"{name}.{CLOCK_PIN}"][0] / 2,
                          "toggles": activity[f"{name}.{OUTPUT_PIN}"][0],
                          "power": rows[name]["total"], "internal": rows[name]["internal"]})
    if not registers:
        fail("no register on the clock tree")
    say(f"{len(registers)} registers on the tree of {arguments.clock}")

    # Summarise each gate
    behind = defaultdict(list)
    for register in registers:
        behind[register["gate"]].append(register)
    print(f"\nclock gates of {arguments.run}")
    print(f"{'gate':<52}{'regs':>6}{'enable duty':>12}{'edges/clk':>10}{'gate uW':>9}{'regs mW':>9}")
    gate_lines = []
    for gate in gates:
        enable = activity.get(f"{gate}.GATE")
        gated = activity.get(f"{gate}.GCLK")
        if enable is None or gated is None:
            fail(f"no activity for the pins of {gate}")
        power = sum(register["power"] for register in behind[gate])
        gate_lines.append({"gate": gate, "registers": len(behind[gate]), "enable_duty": enable[1],
                           "edge_ratio": gated[0] / 2 / clock_edges, "gate_w": rows[gate]["total"],
                           "registers_w": power})
    for line in sorted(gate_lines, key=lambda entry: -entry["registers_w"]):
        print(f"{line['gate']:<52}{line['registers']:>6}{line['enable_duty']:>12.3f}{line['edge_ratio']:>10.3f}"
              f"{1e6 * line['gate_w']:>9.1f}{1e3 * line['registers_w']:>9.3f}")
    ungated = behind.get(None, [])
    gated_count = len(registers) - len(ungated)
    print(f"\nregisters behind a gate: {gated_count}, {1e3 * sum(r['power'] for r in registers if r['gate']):.3f} mW")
    print(f"registers clocked every cycle: {len(ungated)}, {1e3 * sum(r['power'] for r in ungated):.3f} mW")

    # Compare clock edges with output toggles by group
    groups = defaultdict(list)
    for register in registers:
        groups[merge_lanes(register_group(register["name"]))].append(register)
    lines = []
    for name, members in groups.items():
        edges = sum(member["edges"] for member in members) / len(members)
        toggles = sum(member["toggles"] for member in members) / len(members)
        gates_used = {member["gate"] for member in members}
        gate = "none" if gates_used == {None} else ("%d gates" % len(gates_used) if len(gates_used) > 1
                                                    else next(iter(gates_used)))
        idle = max(0.0, 1 - toggles / edges) if edges else 0.0
        lines.append({"group": name, "bits": len(members), "gate": gate, "edges": edges, "toggles": toggles,
                      "ratio": edges / toggles if toggles else float("inf"),
                      "power": sum(member["power"] for member in members),
                      "idle_internal": idle * sum(member["internal"] for member in members)})
    lines.sort(key=lambda line: -line["power"])
    print(f"\nregister groups by power (edges and toggles per bit and second)")
    print(f"{'group':<48}{'bits':>5}{'gated':>7}{'edges/s':>10}{'Q tog/s':>10}{'ratio':>8}{'mW':>8}{'idle mW':>9}")
    for line in lines[:arguments.groups]:
        ratio = "inf" if line["ratio"] == float("inf") else f"{line['ratio']:.1f}"
        print(f"{line['group']:<48}{line['bits']:>5}{'no' if line['gate'] == 'none' else 'yes':>7}"
              f"{line['edges']:>10.3g}{line['toggles']:>10.3g}{ratio:>8}{1e3 * line['power']:>8.3f}"
              f"{1e3 * line['idle_internal']:>9.3f}")
    listed = sum(line["power"] for line in lines[:arguments.groups])
    print(f"listed groups: {1e3 * listed:.3f} mW of {1e3 * sum(line['power'] for line in lines):.3f} mW "
          f"in {len(lines)} groups")
    print("idle mW is the registers' internal power times the share of clock edges that find Q unchanged")

    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump({"run": arguments.run, "clock_edges": clock_edges, "gates": gate_lines,
                       "ungated": {"registers": len(ungated), "power_w": sum(r["power"] for r in ungated)},
                       "groups": lines}, stream, indent=1, default=str)
        say(f"wrote {arguments.json}")
    say("done")


if __name__ == "__main__":
    main()
