#!/usr/bin/env python3
"""Spare flop fault for the scan check"""

import argparse
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"\n\s*sg13g2_sdf\w+\s+(spare_\w+)\s*\((.*?)\);", re.S)
SPARE_INVERTER = re.compile(r"\n\s*sg13g2_inv_\d+\s+(spare_\w+)\s*\((.*?)\);", re.S)


def pin(body, name):
    match = re.search(r"\." + name + r"\s*\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"load_spare: no pin {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description="Break the spare rule on one spare flop")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--fault", choices=("load", "enable"), default="load",
                        help="load: Q drives a spare inverter; enable: SCE on the scan enable port")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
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
        input_pin = pin(inverter.group(2), "A")
        start = inverter.start(2) + input_pin.start(1)
        text = text[:start] + net + text[inverter.start(2) + input_pin.end(1):]
        flop = SPARE_FLOP.search(text)
        output_pin = re.search(r"\.Q\s*\(([^()]*)\)", flop.group(2))
        if output_pin is None:
            start = flop.end(2)
            text = text[:start] + f",\n    .Q({net})" + text[start:]
        else:
            start = flop.start(2) + output_pin.start(1)
            text = text[:start] + net + text[flop.start(2) + output_pin.end(1):]
        declaration = re.search(r"\n(\s*)wire ", text)
        text = text[:declaration.start()] + f"\n{declaration.group(1)}wire {net};" + text[declaration.start():]
        print(f"load_spare: {name} Q drives {inverter.group(1)} pin A on {net}")

    Path(arguments.copy).write_text(text)


if __name__ == "__main__":
    main()
