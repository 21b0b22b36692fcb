#!/usr/bin/env python3
"""Scan chain break for the fault run"""

import re
import sys
from pathlib import Path

SCAN_PIN = re.compile(r"(\n\s*sg13g2_sdf\w+\s+(\S+)\s*\((?:[^;]*?))\.SCD\(([^()]*)\)", re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_chain.py NETLIST COPY")
    text = Path(sys.argv[1]).read_text()
    pins = list(SCAN_PIN.finditer(text))
    if len(pins) < 4:
        sys.exit(f"break: only {len(pins)} scan flops in {sys.argv[1]}")

    # Feed one flop from another flop's scan input
    # The two are far apart in the file, so they normally sit on different
    # chains or far apart on one.
    victim = pins[len(pins) // 2]
    donor = pins[len(pins) // 4]
    start, end = victim.span(3)
    text = text[:start] + donor.group(3) + text[end:]
    Path(sys.argv[2]).write_text(text)
    print(f"break: {victim.group(2)} SCD moved from {victim.group(3).strip()} "
          f"to {donor.group(3).strip()}, the scan input of {donor.group(2)}")


if __name__ == "__main__":
    main()
