#!/usr/bin/env python3
"""Bad case for scripts/frozen_except.py: a respin DEF with one M1 wire added to a net.

Writes a copy of the DEF in which the named net's routing gains an M1 path of 0.5 um
from one of its V1 vias, so that the only M1 difference besides the respin's vias is
one wire. Generated input; the check must fail on it.
"""
import re
import sys


def main():
    source, net, target = sys.argv[1:4]
    text = open(source).read()
    start = text.find(f"\n    - {net} ")
    if start < 0:
        sys.exit(f"m1_wire_def: net {net} not in {source}")
    end = text.find(";\n", start)
    statement = text[start:end]
    via = re.search(r"NEW M1 \( (\d+) (\d+) \) VIA12", statement)
    if not via:
        sys.exit(f"m1_wire_def: net {net} has no V1 via")
    x, y = int(via.group(1)), int(via.group(2))
    added = f"\n      NEW M1 ( {x} {y} ) ( {x + 500} * ) "
    open(target, "w").write(text[:end] + added + text[end:])
    print(f"m1_wire_def: {target}: M1 wire from ({x}, {y}) added to {net}")


if __name__ == "__main__":
    main()
