#!/usr/bin/env python3
"""Outline move for the floorplan check's fault run"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: move_outline.py DEF")
    path = Path(sys.argv[1])
    text = path.read_text()

    # Find the die area
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found or not units:
        sys.exit(f"move: no DIEAREA or UNITS line in {path}")

    # Widen the die by one site
    start, end = found.span(3)
    wider = int(found.group(3)) + int(0.48 * int(units.group(1)))
    text = text[:start] + str(wider) + text[end:]
    path.write_text(text)
    print(f"move: die widened from x={found.group(3)} to x={wider} in {path}")


if __name__ == "__main__":
    main()
