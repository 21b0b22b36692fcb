#!/usr/bin/env python3
"""Pin move for the floorplan check's fault run"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: move_pin.py DEF PIN")
    path = Path(sys.argv[1])
    pin = sys.argv[2]
    text = path.read_text()

    # Find the pin's placement in the PINS section
    pins_start = text.find("\nPINS ")
    pattern = re.compile(r"- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.S)
    found = pattern.search(text, pins_start)
    if pins_start < 0 or not found:
        sys.exit(f"move: no placed pin {pin} in {path}")

    # Put it on the south edge
    start, end = found.span(2)
    text = text[:start] + "0" + text[end:]
    path.write_text(text)
    print(f"move: {pin} moved from y={found.group(2)} to the south edge in {path}")


if __name__ == "__main__":
    main()
