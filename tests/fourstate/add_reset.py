#!/usr/bin/env python3
# Reset added to flops of a netlist copy

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: add_reset.py NETLIST COPY RESET_FLOP PATTERN")
    source, copy, reference, pattern = sys.argv[1:]
    text = Path(source).read_text()

    # Take the reset net of a flop that has one
    match = re.search(r"\\?" + re.escape(reference) + r"\s*\([^;]*?\.RESET_B\(([^()]*)\)", text, re.S)
    if not match or match.group(1).strip() in ("1'b1", ""):
        sys.exit(f"reset: {reference} has no reset net in {source}")
    net = match.group(1).strip()

    # Move the RESET_B pin of every matching flop onto that net
    # The flops are reset-capable cells whose RESET_B is tied high, so this is
    # an asynchronous reset to 0.
    flop = re.compile(r"(sg13g2_\w*df\w*\s+\\?(?:" + pattern + r")\s*\([^;]*?\.RESET_B\()([^()]*)(\))", re.S)
    moved = []

    def connect(found):
        moved.append(found.group(2).strip())
        return found.group(1) + net + found.group(3)

    text = flop.sub(connect, text)
    if not moved:
        sys.exit(f"reset: no flop matches {pattern} in {source}")
    Path(copy).write_text(text)
    print(f"reset: RESET_B of {len(moved)} flops moved to {net}, the net of {reference}")


if __name__ == "__main__":
    main()
