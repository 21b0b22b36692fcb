#!/usr/bin/env python3
# Wire switching power by net and by bus

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_data import (BUFFER_MASTER, clock_network, fail, kit_lefs, read_activity, read_figures,
                        read_lef_outputs, read_netlist, read_spef_caps, say)

VOLTS = 1.2

# Nets without activity may hold at most this share of the wire capacitance
UNANNOTATED_LIMIT = 0.05

TOP_BUSES = [
    ("cost broadcast (tile cost_data)", "mgm_tile", r"^cost_data\[", "back"),
    ("row-buffer chunks (tile rb_data)", "mgm_tile", r"^rb_data\[", "back"),
    ("tile results (tile agg_data)", "mgm_tile", r"^agg_data\[", "forward"),
    ("SRAM address and control", "RM_IHPSG13", r"^A_(ADDR|MEN|WEN|REN)", "back"),
    ("SRAM write data", "RM_IHPSG13", r"^A_DIN\[", "back"),
    ("SRAM read data", "RM_IHPSG13", r"^A_DOUT\[", "forward"),
]

TILE_BUSES = [
    ("cost inputs (cost_data)", None, r"^cost_data\[", "forward"),
    ("row-buffer inputs (rb_data)", None, r"^rb_data\[", "forward"),
    ("results (agg_data)", None, r"^agg_data\[", "back"),
]


def buffer_tree(netlist, start, direction):
    # Follow a net through buffers and inverters, the way a repaired wire runs.
    nets = set()
    frontier = [start]
    while frontier:
        net = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        if direction == "forward":
            for instance, pin in netlist.loads(net):
                if BUFFER_MASTER.match(netlist.masters[instance]):
                    frontier.extend(netlist.output_nets(instance))
        else:
            driver = netlist.driver(net)
            if driver and driver[0] is not None and BUFFER_MASTER.match(netlist.masters[driver[0]]):
                frontier.extend(netlist.input_nets(driver[0]))
    return nets


def bus_nets(netlist, master_prefix, pin_pattern, direction):
    pattern = re.compile(pin_pattern)
    starts = set()
    if master_prefix is None:
        starts = {port for port in netlist.ports if pattern.match(port)}
    else:
        for instance, master in netlist.masters.items():
            if master.startswith(master_prefix):
                starts.update(net for pin, net in netlist.pins[instance].items() if pattern.match(pin))
    if not starts:
        fail(f"no nets found for pins {pin_pattern}")
    nets = set()
    for start in starts:
        nets |= buffer_tree(netlist, start, direction)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Rank nets by wire switching power, 0.5 C V^2 toggles.")
    parser.add_argument("--level", required=True, choices=["top", "tile"])
    parser.add_argument("--run", required=True, help="sign-off output folder of a power run")
    parser.add_argument("--spef", help="default: the run's parasitics/typ_1p20V_25C.spef")
    parser.add_argument("--netlist", help="default: the run's layout/final.v")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro")
    parser.add_argument("--top", type=int, default=30, help="nets to list")
    parser.add_argument("--json", help="write the tables here")
    arguments = parser.parse_args()

    figures = read_figures(os.path.join(arguments.run, "report.json"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    caps = read_spef_caps(arguments.spef or os.path.join(arguments.run, "parasitics", "typ_1p20V_25C.spef"))
    outputs, inputs = read_lef_outputs(kit_lefs(arguments.lef))
    netlist = read_netlist(arguments.netlist or os.path.join(arguments.run, "layout", "final.v"), outputs, inputs)

    # Toggle rate of each net from its driver
    power = {}
    rates = {}
    missing_cap = 0.0
    for net, cap in caps.items():
        driver = netlist.driver(net)
        if driver is None:
            missing_cap += cap
            continue
        instance, pin = driver
        key = pin if instance is None else f"{instance}.{pin}"
        if key not in activity:
            missing_cap += cap
            continue
        rates[net] = activity[key][0]
        power[net] = 0.5 * cap * VOLTS ** 2 * rates[net]
    total_cap = sum(caps.values())
    say(f"{len(power)} nets annotated, {100 * missing_cap / total_cap:.2f}% of the wire capacitance "
        f"has no driver or no activity")
    if missing_cap > UNANNOTATED_LIMIT * total_cap:
        fail("too much wire capacitance without activity")
    total = sum(power.values())
    print(f"\nwire switching power of {arguments.run}: {1e3 * total:.3f} mW over {len(power)} nets "
          f"({1e12 * total_cap:.0f} pF); sign-off's switching power, pin loads included: "
          f"{figures['switching_power_mw']:.3f} mW")

    # List the costliest nets
    print(f"\n{'net':<56}{'C fF':>9}{'toggles/s':>11}{'uW':>9}")
    ranked = sorted(power, key=lambda net: -power[net])
    for net in ranked[:arguments.top]:
        print(f"{net:<56}{1e15 * caps[net]:>9.1f}{rates[net]:>11.3g}{1e6 * power[net]:>9.1f}")

    # Sum the buses
    clock_nets = set()
    for root in ("clk", "ring_clk"):
        if root in netlist.nets:
            clock_nets |= clock_network(netlist, root)[0]
    groups = []
    claimed = set()
    for label, master, pattern, direction in (TOP_BUSES if arguments.level == "top" else TILE_BUSES):
        nets = bus_nets(netlist, master, pattern, direction) - clock_nets
        claimed |= nets
        groups.append((label, nets))
    groups.append(("clock nets", clock_nets))
    claimed |= clock_nets
    groups.append(("all other nets", set(power) - claimed))
    print(f"\n{'group':<40}{'nets':>7}{'C pF':>9}{'mW':>9}{'%':>7}")
    lines = {}
    for label, nets in groups:
        cap = sum(caps.get(net, 0.0) for net in nets)
        value = sum(power.get(net, 0.0) for net in nets)
        lines[label] = {"nets": len(nets), "cap_f": cap, "power_w": value}
        print(f"{label:<40}{len(nets):>7}{1e12 * cap:>9.2f}{1e3 * value:>9.3f}{100 * value / total:>7.1f}")

    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump({"run": arguments.run, "total_w": total, "groups": lines,
                       "top": [{"net": net, "cap_f": caps[net], "toggles": rates[net], "power_w": power[net]}
                               for net in ranked[:arguments.top]]}, stream, indent=1)
        say(f"wrote {arguments.json}")
    say("done")


if __name__ == "__main__":
    main()
