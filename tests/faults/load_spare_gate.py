#!/usr/bin/env python3
"""Spare gate load for the floorplan check's fault run"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: load_spare_gate.py DEF DRIVER OUTPUT LOAD INPUT")
    path = Path(sys.argv[1])
    driver, output, load, input_pin = sys.argv[2:]
    text = path.read_text()
    nets_start = text.find("\nNETS ")
    nets_end = text.find("\nEND NETS", nets_start)
    if nets_start < 0 or nets_end < 0:
        sys.exit(f"load: no NETS section in {path}")

    # Take the load's input off its tie net
    pin = re.compile(r" \( " + re.escape(load) + " " + re.escape(input_pin) + r" \)")
    found = pin.search(text, nets_start, nets_end)
    if not found:
        sys.exit(f"load: {load} {input_pin} is on no net of {path}")
    if re.search(r"\( " + re.escape(driver) + " " + re.escape(output) + r" \)", text[nets_start:nets_end]):
        sys.exit(f"load: {driver} {output} is already on a net of {path}")
    text = text[:found.start()] + text[found.end():]
    nets_end -= found.end() - found.start()

    # Give the driver's open output a net with that input on it
    net = f"{driver}_fault_{output.lower()}"
    text = text[:nets_end] + f"\n    - {net} ( {driver} {output} ) ( {load} {input_pin} ) + USE SIGNAL ;" + text[nets_end:]
    count = re.compile(r"\nNETS (\d+) ;")
    header = count.search(text)
    text = text[:header.start(1)] + str(int(header.group(1)) + 1) + text[header.end(1):]
    path.write_text(text)
    print(f"load: {driver} {output} drives {load} {input_pin} on the new net {net} in {path}")


if __name__ == "__main__":
    main()
