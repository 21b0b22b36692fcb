#!/usr/bin/env python3
# Pin tie-off in a netlist copy

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: tie_pin.py NETLIST COPY INSTANCE PIN 0|1")
    source, copy, instance, pin, value = sys.argv[1:]
    if value not in ("0", "1"):
        sys.exit("tie: the value must be 0 or 1")
    text = Path(source).read_text()

    # Tie the named pin of one instance to the constant
    pattern = re.compile(r"(\w+\s+\\?" + re.escape(instance) + r"\s*\([^;]*?\." + re.escape(pin) + r"\()([^()]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"tie: no pin {pin} on {instance} in {source}")
    text = text[:match.start(2)] + f"1'b{value}" + text[match.end(2):]
    Path(copy).write_text(text)
    print(f"tie: {pin} of {instance} moved from {match.group(2).strip()} to 1'b{value}")


if __name__ == "__main__":
    main()
