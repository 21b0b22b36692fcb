#!/usr/bin/env python3
"""Spare list entry for the fault runs of the spare rule"""

import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: list_spare.py LIST NAME...")
    path = Path(sys.argv[1])
    lines = path.read_text().splitlines() if path.exists() else []

    # Add each name that the list does not hold yet
    held = {line.split("#", 1)[0].strip() for line in lines}
    names = [name for name in sys.argv[2:] if name not in held]
    if not names:
        sys.exit(f"list: {path} already names {' '.join(sys.argv[2:])}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{line}\n" for line in lines + names))
    print(f"list: {' '.join(names)} listed as used in {path}")


if __name__ == "__main__":
    main()
