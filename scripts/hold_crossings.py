#!/usr/bin/env python3
"""Hold cells of a layout netlist charged to the clock gates whose leaves they cross.

A hold cell delays a path from a launching flop to a capturing pin. Each end is
traced through the clock tree to the gate or port that clocks it. A path whose two
ends hang on different gates, or on a gate and the free tree, crosses leaves, and
its hold cells are charged to the gates at its ends that the reference netlist
does not have (the new gate groups).
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = re.compile(r"(BUF|INV|HB)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in body.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--reference", required=True, help="netlist whose clock gates are not new")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold cells")
    arguments = parser.parse_args()

    cells, drivers, loads = read_netlist(arguments.netlist)
    reference, _, _ = read_netlist(arguments.reference)
    if not cells or not reference:
        print("FAIL hold crossings: a netlist could not be read")
        return 1
    old_gates = {name for name, (master, _) in reference.items() if master.startswith("ICG")}
    new_gates = {name for name, (master, _) in cells.items() if master.startswith("ICG")} - old_gates

    def clock_source(net, depth=0):
        driver = drivers.get(net)
        if driver is None:
            return "port " + net
        master, connections = cells[driver]
        if master.startswith("ICG"):
            return driver
        if PASS_THROUGH.match(master) and depth < 32:
            return clock_source(connections["A"], depth + 1)
        return "logic " + driver

    def start_of(net, depth=0):
        """The cell that launches a net, through buffers and hold cells."""
        driver = drivers.get(net)
        if driver is None:
            return None
        master, connections = cells[driver]
        if PASS_THROUGH.match(master) and "A" in connections and depth < 64:
            return start_of(connections["A"], depth + 1)
        return driver

    def ends_of(net, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if PASS_THROUGH.match(master) and "Y" in connections and depth < 64:
                found.extend(ends_of(connections["Y"], depth + 1))
            else:
                found.append((name, pin))
        return found

    def clock_of(name):
        master, connections = cells[name]
        for pin in ("CLK", "clk", "rclk", "wclk"):
            if pin in connections:
                return clock_source(connections[pin])
        return None

    counts = collections.Counter()
    charged = collections.Counter()
    for name, (master, connections) in cells.items():
        if not name.startswith(arguments.prefix):
            continue
        start = start_of(connections.get("A", ""))
        ends = ends_of(connections.get("Y", ""))
        kind = "scan links" if any(pin == "SI" for _, pin in ends) else "other paths"
        launch = clock_of(start) if start else None
        captures = {clock_of(end) for end, _ in ends}
        captures.discard(None)
        if launch is None or not captures:
            counts[kind, "no clocked start or end"] += 1
            continue
        if captures == {launch}:
            counts[kind, "within one leaf source"] += 1
            continue
        sources = captures | {launch}
        touched = sorted(source for source in sources if source in new_gates)
        if touched:
            counts[kind, "across leaves, a new gate at an end"] += 1
            for gate in touched:
                charged[gate] += 1 / len(touched)
        else:
            counts[kind, "across leaves of A0's gates and the free tree"] += 1

    print(f"hold cells: {sum(counts.values())}, new clock gates: {len(new_gates)}")
    for (kind, where), number in sorted(counts.items()):
        print(f"  {kind:12} {where:48} {number}")
    groups = collections.Counter()
    for gate, number in charged.items():
        groups[re.sub(r"\[\d+\]", "", gate.split(".u_cell")[0])] += number
    print("charged to new gate groups:")
    for group, number in groups.most_common():
        print(f"  {group:60} {number:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
