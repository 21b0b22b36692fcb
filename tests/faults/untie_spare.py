#!/usr/bin/env python3
"""Spare flop untie for the floorplan check's fault run"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: untie_spare.py DEF ENABLE_NET")
    path = Path(sys.argv[1])
    enable = sys.argv[2]
    text = path.read_text()

    # Find the first spare flop's SCE on its tie net
    nets_start = text.find("\nNETS ")
    found = re.search(r"\( (spare_\w+) SCE \)", text[nets_start:]) if nets_start >= 0 else None
    if not found:
        sys.exit(f"untie: no spare flop with SCE in the nets of {path}")
    flop = found.group(1)
    start, end = found.span()
    start += nets_start
    end += nets_start
    text = text[:start] + text[end:]

    # Put it on the scan enable
    enable_net = re.compile(r"\n\s*- " + re.escape(enable) + r" ")
    net = enable_net.search(text, nets_start)
    if not net:
        sys.exit(f"untie: no net {enable} in {path}")
    text = text[:net.end()] + f"( {flop} SCE ) " + text[net.end():]
    path.write_text(text)
    print(f"untie: {flop} SCE moved from its tie cell to {enable} in {path}")


if __name__ == "__main__":
    main()
