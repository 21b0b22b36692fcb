#!/usr/bin/env python3
# Power by unit and by kind

import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_data import (FILL_MASTER, SEQUENTIAL_MASTER, TAP_MASTER, fail, kit_lefs, read_figures, read_instances, read_lef_outputs,
                        read_netlist, say)
from units import TOP_UNITS, TILE_UNITS, classify, roll_up

# Sign-off's kind figures must be matched to this fraction
KIND_TOLERANCE = 0.002


def kind_of(row, clock_cells):
    if not row["cell"].startswith("sg13g2_"):
        return "macro"
    if row["instance"] in clock_cells:
        return "clock"
    if SEQUENTIAL_MASTER.match(row["cell"]):
        return "sequential"
    return "combinational"


def table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    print(f"\n{title}")
    line = "  ".join(f"{columns[index]:<{widths[0]}}" if index == 0 else f"{columns[index]:>{widths[index]}}"
                     for index in range(len(columns)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{str(row[index]):<{widths[0]}}" if index == 0 else f"{str(row[index]):>{widths[index]}}"
                        for index in range(len(columns))))


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's per-instance power by unit and by kind.")
    parser.add_argument("--level", required=True, choices=["top", "tile"])
    parser.add_argument("--run", required=True, help="sign-off output folder of a power run")
    parser.add_argument("--netlist", help="final netlist; default: the run's layout/final.v")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro")
    parser.add_argument("--json", help="write the tables here")
    arguments = parser.parse_args()

    figures = read_figures(os.path.join(arguments.run, "report.json"))
    rows = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    outputs, inputs = read_lef_outputs(kit_lefs(arguments.lef))
    netlist = read_netlist(arguments.netlist or os.path.join(arguments.run, "layout", "final.v"), outputs, inputs)

    say("classifying cells")
    cells, clock_cells = classify(netlist, arguments.level)
    # Physical cells are not in the netlist
    for row in rows:
        if row["instance"] not in cells and (FILL_MASTER.match(row["cell"]) or TAP_MASTER.match(row["cell"])):
            cells[row["instance"]] = {"master": row["cell"], "category": "fill, tap, antenna and ties",
                                      "unit": None, "how": "name", "boundary": False}
    missing = [row["instance"] for row in rows if row["instance"] not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # Sum by kind and compare with sign-off
    kinds = defaultdict(float)
    parts = defaultdict(float)
    for row in rows:
        kinds[kind_of(row, clock_cells)] += row["total"]
        for part in ("internal", "switching", "leakage"):
            parts[part] += row[part]
    macro_counted = figures.get("macro_power_mw", 0.0)
    print("\nkind            this table mW   sign-off mW")
    for kind, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw"), ("internal", "internal_power_mw"),
                         ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")):
        mine = 1e3 * (kinds[kind] if kind in kinds or kind in ("clock", "sequential", "combinational")
                      else parts[kind])
        if kind in ("internal", "switching", "leakage"):
            mine = 1e3 * parts[kind]
        theirs = figures.get(figure)
        if theirs is None:
            fail(f"report.json has no {figure}")
        print(f"{kind:<16}{mine:>13.3f}{theirs:>14.3f}")
        if abs(mine - theirs) > KIND_TOLERANCE * max(figures["power_mw"], 1.0):
            fail(f"{kind} power {mine:.3f} mW differs from sign-off's {theirs:.3f} mW")
    print(f"{'macro (table)':<16}{1e3 * kinds['macro']:>13.3f}{macro_counted:>14.3f}  sign-off counts hardened "
          f"blocks at their own runs' power")
    print(f"{'power_mw':<16}{'':>13}{figures['power_mw']:>14.3f}")

    # Sum by unit
    by_unit = defaultdict(lambda: defaultdict(float))
    how = defaultdict(lambda: defaultdict(float))
    repair = defaultdict(float)
    for row in rows:
        cell = cells[row["instance"]]
        unit = cell["category"] or cell["unit"] or "unattributed"
        unit = roll_up(unit)
        sums = by_unit[unit]
        sums["cells"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            sums[part] += row[part]
        sums[kind_of(row, clock_cells)] += row["total"]
        if cell["category"] is None:
            how[cell["how"] or "none"]["cells"] += 1
            how[cell["how"] or "none"]["power"] += row["total"]
        if cell["category"] == "repair buffers":
            repair[roll_up(cell.get("cone") or "unattributed")] += row["total"]

    names = [name for name, _ in (TOP_UNITS if arguments.level == "top" else TILE_UNITS)]
    order = []
    for name in [roll_up(name) for name in names] + ["read ports", "unattributed", "repair buffers", "clock tree",
                                                     "SRAMs", "tiles", "fill, tap, antenna and ties"]:
        if name in by_unit and name not in order:
            order.append(name)
    extra = sorted(set(by_unit) - set(order))
    if extra:
        fail(f"units outside the table: {extra}")
    total = sum(sums["total"] for sums in by_unit.values())
    lines = []
    for name in order:
        sums = by_unit[name]
        lines.append([name, int(sums["cells"])] +
                     ["%.3f" % (1e3 * sums[key]) for key in ("total", "internal", "switching", "leakage",
                                                              "clock", "sequential", "combinational", "macro")] +
                     ["%.1f" % (100 * sums["total"] / total)])
    lines.append(["total", sum(int(by_unit[name]["cells"]) for name in order)] +
                 ["%.3f" % (1e3 * sum(by_unit[name][key] for name in order))
                  for key in ("total", "internal", "switching", "leakage", "clock", "sequential",
                              "combinational", "macro")] + ["100.0"])
    table(f"power by unit (mW), {arguments.run}",
          ["unit", "cells", "total", "internal", "switching", "leakage", "clock", "seq", "comb", "macro", "%"],
          lines)

    # Add the hardened blocks as sign-off counts them
    counted = macro_counted - 1e3 * kinds["macro"]
    if counted > 0.0005:
        print(f"hardened blocks at their own runs' power: {counted:.3f} mW, so the block is "
              f"{1e3 * total + counted:.3f} mW (sign-off's power_mw {figures['power_mw']:.3f})")

    # Show how the flat cells were placed
    flat_power = sum(entry["power"] for entry in how.values())
    table("flat cells by attribution",
          ["attribution", "cells", "mW", "% of flat"],
          [[name, int(how[name]["cells"]), "%.3f" % (1e3 * how[name]["power"]),
            "%.1f" % (100 * how[name]["power"] / flat_power if flat_power else 0)]
           for name in ("cone", "neighbours", "none") if name in how])
    unattributed = how.get("none", {}).get("power", 0.0)
    print(f"unattributed share: {100 * unattributed / flat_power if flat_power else 0:.1f}% of flat-cell power, "
          f"{100 * unattributed / total:.2f}% of the table")

    table("repair buffers by the unit they serve (cone)", ["unit", "mW"],
          [[name, "%.3f" % (1e3 * value)] for name, value in sorted(repair.items(), key=lambda item: -item[1])])

    if arguments.json:
        with open(arguments.json, "w") as stream:
            json.dump({"run": arguments.run, "figures": figures,
                       "units": {name: {key: value for key, value in by_unit[name].items()} for name in order},
                       "attribution": {name: dict(value) for name, value in how.items()},
                       "repair": dict(repair)}, stream, indent=1)
        say(f"wrote {arguments.json}")
    say("done")


if __name__ == "__main__":
    main()
