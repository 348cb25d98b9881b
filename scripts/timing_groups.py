#!/usr/bin/env python3
"""Groups setup endpoints by start and end register, and compares two layouts."""
import argparse
import collections
import re
import sys


def register(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def read(path):
    groups = collections.defaultdict(list)
    endpoints = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "startpoint", "endpoint"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            slack, start, end, levels = fields
            groups[(register(start), register(end))].append((float(slack), int(levels), end))
            endpoints[end] = float(slack)
    return groups, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoint list of the layout to group")
    parser.add_argument("--after", help="endpoint list of a later layout, whose slack at each group's "
                        "failing endpoints is given, whatever their start point there")
    parser.add_argument("--after-limit", type=float, default=150.0,
                        help="slack in ps up to which the later list holds every endpoint")
    arguments = parser.parse_args()

    try:
        before, _ = read(arguments.endpoints)
        after = read(arguments.after)[1] if arguments.after else None
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failing = [(start, end, rows) for (start, end), rows in before.items() if min(r[0] for r in rows) < 0]
    failing.sort(key=lambda item: min(r[0] for r in item[2]))
    total = sum(r[0] for _, _, rows in failing for r in rows if r[0] < 0)
    count = sum(1 for _, _, rows in failing for r in rows if r[0] < 0)
    print(f"{count} failing endpoints in {len(failing)} groups, TNS {total:.1f} ps")
    print("start\tend\tendpoints\tWNS_ps\tTNS_ps\tmost_levels" + ("\tlater_worst_ps" if after is not None else ""))
    for start, end, rows in failing:
        negative = [r for r in rows if r[0] < 0]
        line = (f"{start}\t{end}\t{len(negative)}\t{min(r[0] for r in rows):.1f}"
                f"\t{sum(r[0] for r in negative):.1f}\t{max(r[1] for r in rows)}")
        if after is not None:
            later = [after[r[2]] for r in negative if r[2] in after]
            line += f"\t{min(later):.1f}" if later else f"\tabove {arguments.after_limit:g}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
