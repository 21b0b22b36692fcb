#!/usr/bin/env python3
"""Spare cell untie for the floorplan check's fault run"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: untie_spare.py DEF NET [INSTANCE PIN]")
    path = Path(sys.argv[1])
    target = sys.argv[2]
    text = path.read_text()

    # Find the spare pin on its tie net, by default the first spare flop's SCE
    nets_start = text.find("\nNETS ")
    if len(sys.argv) == 5:
        pattern = r"\( (" + re.escape(sys.argv[3]) + r") " + re.escape(sys.argv[4]) + r" \)"
    else:
        pattern = r"\( (spare_\w+) SCE \)"
    found = re.search(pattern, text[nets_start:]) if nets_start >= 0 else None
    if not found:
        sys.exit(f"untie: no such spare pin in the nets of {path}")
    cell = found.group(1)
    pin = sys.argv[4] if len(sys.argv) == 5 else "SCE"
    start, end = found.span()
    start += nets_start
    end += nets_start
    text = text[:start] + text[end:]

    # Put it on the logic net
    net = re.compile(r"\n\s*- " + re.escape(target) + r" ")
    found = net.search(text, nets_start)
    if not found:
        sys.exit(f"untie: no net {target} in {path}")
    text = text[:found.end()] + f"( {cell} {pin} ) " + text[found.end():]
    path.write_text(text)
    print(f"untie: {cell} {pin} moved to {target} in {path}")


if __name__ == "__main__":
    main()
