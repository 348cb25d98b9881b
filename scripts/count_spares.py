#!/usr/bin/env python3
"""Spare cells that each metal-only change took, from the DEFs of the first layout and of its respin."""
import argparse
import re
import sys

SPARE = re.compile(r"spare_\d+_")


def read_def(path):
    """Placement of every component and the pins of every net."""
    components = {}
    connections = {}
    section = None
    statement = ""
    wiring = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                statement = ""
                wiring = False
            if not wiring:
                head, plus, _ = line.partition("+") if section == "NETS" else (line, "", "")
                statement += " " + head
                wiring = bool(plus)
            if ";" not in line:
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
                if not match:
                    raise ValueError(f"{path}: unplaced or unread component: {statement.strip()[:80]}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            else:
                net = statement.split()[1]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                    if instance != "PIN":
                        connections.setdefault(instance, {})[pin] = net
            statement = ""
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components, connections


def read_list(path):
    names = []
    for line in open(path):
        if line.strip():
            names.append(line.split()[0])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", "--a0", dest="first", required=True,
                        help="DEF of the layout before every change (A0, or the grade)")
    parser.add_argument("--respin", "--b0", dest="respin", required=True, help="DEF of the respin")
    parser.add_argument("--change", action="append", required=True, metavar="NAME=LIST",
                        help="a change and the list of spare cells that its script wrote")
    parser.add_argument("--limit", type=int, default=30, help="most spare cells for one change")
    arguments = parser.parse_args()

    try:
        first_components, first_connections = read_def(arguments.first)
        respin_components, respin_connections = read_def(arguments.respin)
        changes = {}
        for entry in arguments.change:
            name, _, path = entry.partition("=")
            changes[name] = read_list(path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    failed = 0

    def report(passed, name, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failed += 1

    added = sorted(set(respin_components) - set(first_components))
    removed = sorted(set(first_components) - set(respin_components))
    common = set(first_components) & set(respin_components)
    resized = sorted(name for name in common if first_components[name][0] != respin_components[name][0])
    moved = sorted(name for name in common if first_components[name][1:] != respin_components[name][1:])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        report(not names, f"cells {kind}", f"{len(names)}" + (f" ({', '.join(names[:5])})" if names else ""))

    # A spare is taken when any of its pins is on another net than in the first layout.
    spares = [name for name in common if SPARE.match(name)]
    taken = sorted(name for name in spares
                   if first_connections.get(name, {}) != respin_connections.get(name, {}))
    owner = {}
    for change, names in changes.items():
        for name in names:
            if name in owner:
                report(False, f"{change} spares", f"{name} is listed for {owner[name]} too")
            owner[name] = change

    for change, names in changes.items():
        rewired = [name for name in names if name in taken]
        unchanged = [name for name in names if name not in taken]
        report(not unchanged, f"{change} list", f"{len(unchanged)} listed spares not rewired"
               + (f" ({', '.join(unchanged[:5])})" if unchanged else ""))
        report(len(rewired) <= arguments.limit, f"{change} spares",
               f"{len(rewired)} taken, at most {arguments.limit}")

    unowned = [name for name in taken if name not in owner]
    report(not unowned, "spares of no change", f"{len(unowned)}" + (f" ({', '.join(unowned[:5])})" if unowned else ""))

    print(f"{failed} checks failed" if failed else "all checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
