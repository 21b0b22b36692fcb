#!/usr/bin/env python3
"""Reset tie-off for the fault run"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tie_reset.py NETLIST COPY FLOP")
    text = Path(sys.argv[1]).read_text()
    flop = sys.argv[3]

    # Tie the named flop's reset pin inactive
    pattern = re.compile(r"(sg13g2_\w*df\w*\s+\\?" + re.escape(flop) + r"\S*\s*\([^;]*?\.RESET_B\()([^()]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"tie: no flop {flop} with a reset pin in {sys.argv[1]}")
    text = text[:match.start(2)] + "1'b1" + text[match.end(2):]
    Path(sys.argv[2]).write_text(text)
    print(f"tie: RESET_B of {flop} moved from {match.group(2).strip()} to 1'b1")


if __name__ == "__main__":
    main()
