#!/usr/bin/env python3
"""Hold cells of a layout netlist by the kind of endpoint that they delay."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CLASSES = ["scan links", "macro inputs", "functional paths", "reset", "output ports"]


def read_netlist(path):
    text = open(path).read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in match.group(2).split(","))
    cells = {}
    loads = collections.defaultdict(list)
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in body.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                continue
            # a macro's bus pins are written as one concatenation
            for bit in net.strip("{} ").split(",") if net.startswith("{") else [net]:
                loads[bit.strip()].append((name, pin))
    return cells, loads, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold cells")
    arguments = parser.parse_args()

    cells, loads, outputs = read_netlist(arguments.netlist)
    if not cells:
        print(f"FAIL hold cells: no cell read from {arguments.netlist}")
        return 1

    def endpoints(net, depth=0):
        """Pins that a net reaches through buffers, inverters and delay cells."""
        found = []
        if net in outputs or net.startswith("\\scan_out") or not loads.get(net):
            found.append(("port", "", ""))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if re.match(r"(BUF|INV|CKINV|HB)", master) and "Y" in connections and depth < 64:
                found.extend(endpoints(connections["Y"], depth + 1))
            else:
                found.append((name, master, pin))
        return found

    def kind(name, master, pin):
        if name == "port":
            return "output ports"
        if pin == "SI":
            return "scan links"
        if master.startswith("fake"):
            return "macro inputs"
        if pin in ("RESETN", "SETN") or "reset_sync" in name:
            return "reset"
        return "functional paths"

    count = collections.Counter()
    masters = collections.Counter()
    for name, (master, connections) in cells.items():
        if not name.lstrip("\\").startswith(arguments.prefix):
            continue
        masters[master] += 1
        kinds = {kind(*endpoint) for endpoint in endpoints(connections.get("Y", ""))}
        # a cell that serves several kinds counts for the first in the table's order
        count[next(k for k in CLASSES if k in kinds) if kinds else "output ports"] += 1

    total = sum(count.values())
    print(f"hold cells: {total}")
    for name in CLASSES:
        print(f"  {name:18} {count[name]}")
    print("by cell: " + ", ".join(f"{master} {number}" for master, number in masters.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
