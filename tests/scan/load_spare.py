#!/usr/bin/env python3
"""Spare cell faults for the scan check"""

import argparse
import os
import re
import sys
from pathlib import Path

from trace_chains import cell_library

SPARE_FLOP = re.compile(r"\n\s*sg13g2_sdf\w+\s+(spare_\w+)\s*\((.*?)\);", re.S)
SPARE_INVERTER = re.compile(r"\n\s*sg13g2_inv_\d+\s+(spare_\w+)\s*\((.*?)\);", re.S)
KIT_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"


def pin(body, name):
    match = re.search(r"\." + name + r"\s*\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"load_spare: no pin {name}")
    return match


def instance(text, name):
    found = re.search(r"\n\s*(sg13g2_\w+)\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if found is None:
        sys.exit(f"load_spare: no cell {name}")
    return found


def connect(text, name, pin_name, net):
    """Put a pin of a cell on a net, adding the pin when it is open."""
    found = instance(text, name)
    existing = re.search(r"\." + pin_name + r"\s*\(([^()]*)\)", found.group(2))
    if existing is None:
        start = found.end(2)
        return text[:start] + f",\n    .{pin_name}({net})" + text[start:]
    start = found.start(2) + existing.start(1)
    return text[:start] + net + text[found.start(2) + existing.end(1):]


def declare(text, net):
    declaration = re.search(r"\n(\s*)wire ", text)
    return text[:declaration.start()] + f"\n{declaration.group(1)}wire {net};" + text[declaration.start():]


def pins_of(library, cell, direction):
    pins = [name for name, found in library.get(cell, {}).items() if found == direction]
    if not pins:
        sys.exit(f"load_spare: no {direction} pin of {cell} in the models")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Break the spare rule on one spare cell")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--fault", choices=("load", "enable", "gate-load", "gate-untie"), default="load",
                        help="load: a spare flop's Q drives a spare inverter; enable: a spare flop's SCE "
                             "on the scan enable port; gate-load: a spare gate drives another spare gate's "
                             "first input; gate-untie: a spare gate's first input on a logic net")
    parser.add_argument("--spare", help="the spare gate to break (gate-load, gate-untie)")
    parser.add_argument("--load", default="spare_c02_nand2_1", help="the spare gate that gate-load loads it with")
    parser.add_argument("--net", default="scan_en", help="the logic net of gate-untie")
    parser.add_argument("--models", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_MODELS))
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()

    # Wire one spare gate's output to the first input of another
    if arguments.fault == "gate-load":
        library = cell_library([arguments.models])
        driver = arguments.spare or "spare_c02_inv_0"
        output = pins_of(library, instance(text, driver).group(1), "output")[0]
        load_input = pins_of(library, instance(text, arguments.load).group(1), "input")[0]
        net = f"{driver}_fault_{output.lower()}"
        tie = pin(instance(text, arguments.load).group(2), load_input).group(1).strip()
        text = declare(connect(connect(text, arguments.load, load_input, net), driver, output, net), net)
        print(f"load_spare: {driver} {output} drives {arguments.load} pin {load_input} on {net}, "
              f"which was on {tie}")

    # Move one spare gate's first input from its tie net to a logic net
    elif arguments.fault == "gate-untie":
        library = cell_library([arguments.models])
        gate = arguments.spare or "spare_c03_nor2_0"
        first = pins_of(library, instance(text, gate).group(1), "input")[0]
        tie = pin(instance(text, gate).group(2), first).group(1).strip()
        if not re.search(r"\b(wire|input)\b[^;]*\b" + re.escape(arguments.net) + r"\s*[;,]", text):
            sys.exit(f"load_spare: no net {arguments.net} in {arguments.netlist}")
        text = connect(text, gate, first, arguments.net)
        print(f"load_spare: {gate} {first} moved from {tie} to {arguments.net}")

    else:
        flop = SPARE_FLOP.search(text)
        if flop is None:
            sys.exit(f"load_spare: no spare flop in {arguments.netlist}")
        name, body = flop.group(1), flop.group(2)

        # Join the scan enable to the flop's SCE
        if arguments.fault == "enable":
            enable = pin(body, "SCE")
            start = flop.start(2) + enable.start(1)
            text = text[:start] + "scan_en" + text[flop.start(2) + enable.end(1):]
            print(f"load_spare: {name} SCE moved from {enable.group(1).strip()} to scan_en")

        # Let the flop's Q drive a spare inverter in place of its tie cell
        else:
            inverter = SPARE_INVERTER.search(text)
            if inverter is None:
                sys.exit(f"load_spare: no spare inverter in {arguments.netlist}")
            net = f"{name}_fault_q"
            text = declare(connect(connect(text, inverter.group(1), "A", net), name, "Q", net), net)
            print(f"load_spare: {name} Q drives {inverter.group(1)} pin A on {net}")

    Path(arguments.copy).write_text(text)


if __name__ == "__main__":
    main()
