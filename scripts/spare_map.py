#!/usr/bin/env python3
"""Spare-cell map of a final yelm_rpe layout, with each spare flop's clock leaf and scan chain."""
import argparse
import collections
import hashlib
import json
import os
import re
import sys

from scan_shift import CHAINS, read_netlist

CLOCK = "clk"
LINK = re.compile(r"(BUF|INV|CKINV|HB)")
TREE = re.compile(r"(BUF|CKBUF|INV|CKINV)")
UNTIED_FLOP_PINS = ("CLK", "SE", "SI")
ROTATED = ("E", "W", "FE", "FW")


def read_roles(path):
    """{role: cell type} of a cluster, the tie cell included, as the insertion script sets them."""
    text = open(path).read()
    cells = re.search(r"^set spare_cells \{(.*?)\}", text, re.S | re.M)
    tie = re.search(r"^set spare_tie (\S+)", text, re.M)
    if not cells or not tie:
        raise ValueError(f"{path}: no spare_cells or spare_tie")
    words = cells.group(1).split()
    return {"tie": tie.group(1), **dict(zip(words[::2], words[1::2]))}


def read_lef(paths):
    """{cell type: (width, height, {pin: direction})} of the standard cells."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, pin = words[1], None
                cells[name] = [0.0, 0.0, {}]
            elif name and words[:1] == ["SIZE"]:
                cells[name][0:2] = float(words[1]), float(words[3])
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                cells[name][2][pin] = words[1]
            elif words == ["END", name]:
                name = None
    if not cells:
        raise ValueError(f"no MACRO in {', '.join(paths)}")
    return cells


def read_components(path):
    """Units per um and {name: (cell type, x, y, orientation)}; x is None for an unplaced component."""
    units, count, components, statement = None, None, {}, ""
    with open(path) as stream:
        for line in stream:
            if count is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                units = int(match.group(1)) if match else units
                match = re.match(r"COMPONENTS (\d+) ;", line)
                count = int(match.group(1)) if match else None
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise ValueError(f"{path}: unread component: {statement.strip()[:80]}")
            place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            x, y, orientation = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None,) * 3
            components[match.group(1)] = (match.group(2), x, y, orientation)
            statement = ""
        else:
            raise ValueError(f"{path}: no COMPONENTS section, or no end to it")
    if not units or len(components) != count:
        raise ValueError(f"{path}: {len(components)} of {count} components read, units {units}")
    return units, components


def checksum(path, ending):
    """sha256 of a file, which must end with the given line."""
    digest = hashlib.sha256()
    tail = b""
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
            tail = (tail + block)[-64:]
    if not tail.rstrip().endswith(ending.encode()):
        raise ValueError(f"{path} does not end with {ending}, so it may be cut short")
    return digest.hexdigest()


class Netlist:
    """Connections of the final netlist, with pin directions from the LEF."""

    def __init__(self, path, cells):
        try:
            self.ports, self.pins = read_netlist(path)
        except AttributeError:
            raise ValueError(f"{path} holds no module that can be read") from None
        self.cells = cells
        self.instances = {}
        for net, connections in self.pins.items():
            for name, cell, pin in connections:
                self.instances.setdefault(name, (cell, {}))[1][pin] = net

    def direction(self, cell, pin):
        return self.cells.get(cell, (0, 0, {}))[2].get(pin)

    def port(self, net):
        """Direction of the port that a net is, bus bits included, or None."""
        return self.ports.get(re.sub(r"\[\d+\]$", "", net or ""), (None,))[0]

    def driver(self, net):
        if self.port(net) == "input":
            return {"port": net}
        for name, cell, pin in self.pins.get(net, []):
            if self.direction(cell, pin) == "OUTPUT":
                return {"instance": name, "cell": cell, "pin": pin}
        return None

    def reach(self, net):
        """Input pins that a net reaches through link cells, and the output ports on the way."""
        found, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.port(current) == "output":
                ports.append(current)
            for name, cell, pin in self.pins.get(current, []):
                if self.direction(cell, pin) == "OUTPUT":
                    continue
                if pin == "A" and LINK.match(cell) and "Y" in self.instances[name][1]:
                    pending.append(self.instances[name][1]["Y"])
                else:
                    found.append((name, cell, pin))
        return found, ports

    def clock_tree(self):
        """{net: driver, its cell type, clock gate above it, leaf} of every net of the clk tree."""
        tree = {CLOCK: {"driver": None, "cell": None, "gate": None, "leaf": True}}
        pending = [CLOCK]
        while pending:
            net = pending.pop()
            for name, cell, pin in self.pins.get(net, []):
                # a clock gate is a sink of the tree above it and the root of its own
                if pin == "A" and TREE.match(cell):
                    child, gate = self.instances[name][1].get("Y"), tree[net]["gate"]
                    tree[net]["leaf"] = False
                elif pin == "CLK" and cell.startswith("ICG"):
                    child, gate = self.instances[name][1].get("GCLK"), name
                else:
                    continue
                if child and child not in tree:
                    tree[child] = {"driver": name, "cell": cell, "gate": gate, "leaf": True}
                    pending.append(child)
        return tree

    def scan_chains(self):
        """The flops of each chain from scan_in, and where a chain breaks or forks."""
        chains, faults = {}, []
        for index in range(CHAINS):
            flops, net = [], f"scan_in[{index}]"
            while True:
                loads, ports = self.reach(net)
                found = list(dict.fromkeys(name for name, _, pin in loads if pin == "SI"))
                found += ["port"] if f"scan_out[{index}]" in ports else []
                if found == ["port"]:
                    break
                if len(found) != 1 or found[0] == "port" or found[0] in flops:
                    faults.append(f"chain {index} breaks or forks at net {net} after {len(flops)} flops "
                                  f"({len(found)} ways on)")
                    break
                flops.append(found[0])
                net = self.instances[found[0]][1].get("QN")
            chains[index] = flops
        return chains, faults


def cell_state(netlist, role, name, members, tie_net):
    """Free or used, by what the cell's output drives."""
    cell, connections = netlist.instances[name]
    if role == "tie":
        return "used" if any(load not in members.values() for load, _, _ in netlist.pins.get(tie_net, [])) else "free"
    for pin, net in connections.items():
        if netlist.direction(cell, pin) != "OUTPUT":
            continue
        loads, ports = netlist.reach(net)
        # the spare flop's output is on its chain from the start
        if role == "flop":
            loads = [load for load in loads if load[2] != "SI"]
            ports = [port for port in ports if not port.startswith("scan_out[")]
        if loads or ports:
            return "used"
    return "free"


def flop_fields(netlist, name, tree, chains, owners, faults):
    """Clock leaf and scan chain of a spare flop."""
    connections = netlist.instances[name][1]
    clock = connections.get("CLK")
    branch = tree.get(clock, {})
    if not branch.get("leaf") or not TREE.match(branch.get("cell") or ""):
        faults.append(f"{name}: its clock net {clock} is no leaf of the {CLOCK} tree")
    elif branch["gate"]:
        faults.append(f"{name}: its clock net {clock} is behind the clock gate {branch['gate']}")
    fields = {"clock": {"net": clock, "driver": branch.get("driver"), "driver_cell": branch.get("cell")}}
    if not owners[name]:
        faults.append(f"{name} is on no scan chain")
    elif len(owners[name]) > 1:
        faults.append(f"{name} is on scan chains {' and '.join(str(chain) for chain, _ in owners[name])}")
    else:
        chain, position = owners[name][0]
        si, qn = connections.get("SI"), connections.get("QN")
        loads = [{"instance": load, "cell": cell, "pin": pin} for load, cell, pin in netlist.pins.get(qn, [])
                 if load != name]
        fields["scan"] = {"chain": chain, "position": position, "length": len(chains[chain]),
                          "si": {"net": si, "driver": netlist.driver(si)},
                          "qn": {"net": qn, "loads": loads + ([{"port": qn}] if netlist.port(qn) else [])}}
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist, without fill and tap cells")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, every cell placed")
    parser.add_argument("--layout-name", required=True, help="a0, b0, b1, c0, 1g or 1g_b1")
    parser.add_argument("--lef", action="append", required=True, help="standard-cell LEF, for sizes and pin directions")
    parser.add_argument("--spares", default="flow/spares.tcl", help="the script that inserts the clusters")
    parser.add_argument("--expect-used", action="append", default=[], metavar="LIST",
                        help="spare cells that a change took, one a line; without it no spare may be used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sources = {kind: {"path": path, "sha256": checksum(path, ending)} for kind, path, ending in
                   (("netlist", arguments.netlist, "endmodule"), ("def", arguments.def_file, "END DESIGN"))}
        roles = read_roles(arguments.spares)
        cells = read_lef(arguments.lef)
        if set(roles.values()) - set(cells):
            raise ValueError(f"no {', '.join(sorted(set(roles.values()) - set(cells)))} in the LEF")
        units, components = read_components(arguments.def_file)
        expected = {line.split()[0] for path in arguments.expect_used for line in open(path) if line.strip()}
        netlist = Netlist(arguments.netlist, cells)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1

    tree = netlist.clock_tree()
    chains, faults = netlist.scan_chains()
    owners = collections.defaultdict(list)
    for chain, flops in chains.items():
        for position, flop in enumerate(flops, 1):
            owners[flop].append((chain, position))

    # cells of each cluster by role
    clusters = collections.defaultdict(dict)
    for name in netlist.instances:
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match and match.group(2) in roles:
            clusters[int(match.group(1))][match.group(2)] = name
    if not clusters:
        faults.append("the netlist has no spare cell")
    for index in range(max(clusters, default=-1) + 1):
        for role in roles:
            if role not in clusters[index]:
                faults.append(f"spare_{index}_{role} is missing from cluster {index}")

    by_type = collections.defaultdict(lambda: {"free": 0, "used": 0})
    used, entries = [], []
    for index in sorted(clusters):
        members = clusters[index]
        tie_net = netlist.instances[members["tie"]][1].get("L") if "tie" in members else f"spare_{index}_low"
        items, boxes = [], []
        for role in roles:
            if role not in members:
                continue
            name = members[role]
            cell, connections = netlist.instances[name]
            width, height, directions = cells.get(cell, (0.0, 0.0, {}))
            if cell != roles[role]:
                faults.append(f"{name} is {cell}, not {roles[role]}")
            component = components.get(name)
            if not component or component[1] is None:
                faults.append(f"{name} is {'not placed in' if component else 'absent from'} the DEF")
                continue
            x, y, orientation = component[1] / units, component[2] / units, component[3]
            if orientation in ROTATED:
                width, height = height, width
            boxes.append((x, y, x + width, y + height))

            state = cell_state(netlist, role, name, members, tie_net)
            by_type[cell][state] += 1
            item = {"name": name, "cell": cell, "role": role, "x": round(x, 3), "y": round(y, 3),
                    "orientation": orientation, "state": state}
            if state == "used":
                used.append(name)
                item["pins"] = dict(sorted(connections.items()))
            elif role != "tie":
                for pin, direction in sorted(directions.items()):
                    if direction == "INPUT" and not (role == "flop" and pin in UNTIED_FLOP_PINS) \
                            and connections.get(pin) != tie_net:
                        faults.append(f"{name} is free, but its {pin} is on {connections.get(pin)}, not on {tie_net}")
            if role == "flop":
                item.update(flop_fields(netlist, name, tree, chains, owners, faults))
            items.append(item)
        if boxes:
            box = [round(min(b[0] for b in boxes), 3), round(min(b[1] for b in boxes), 3),
                   round(max(b[2] for b in boxes), 3), round(max(b[3] for b in boxes), 3)]
            centre = [round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)]
            entries.append({"index": index, "centre": centre, "bbox": box, "cells": items})

    # used cells against the changes' lists
    for name in sorted(set(used) - expected):
        faults.append(f"{name} is used, but no change lists it")
    for name in sorted(expected - set(used)):
        faults.append(f"{name} is listed as taken by a change, but is free")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"spare map {arguments.layout_name}: {len(faults)} faults, no map written")
        return 1

    spreads = {entry["index"]: (round(entry["bbox"][2] - entry["bbox"][0], 3),
                                round(entry["bbox"][3] - entry["bbox"][1], 3)) for entry in entries}
    widest = max(spreads, key=lambda index: max(spreads[index]))
    flop_chains = collections.Counter(item["scan"]["chain"] for entry in entries for item in entry["cells"]
                                      if item["role"] == "flop")
    summary = {
        "clusters": len(entries),
        "cells": sum(len(entry["cells"]) for entry in entries),
        "cell_types": dict(sorted(by_type.items())),
        "spare_flops": sum(flop_chains.values()),
        "spare_flops_by_chain": {str(chain): count for chain, count in sorted(flop_chains.items())},
        "used": sorted(used),
        "largest_spread": {"cluster": widest, "width": spreads[widest][0], "height": spreads[widest][1]},
    }
    with open(arguments.out + ".new", "w") as stream:
        json.dump({"layout": arguments.layout_name, "sources": sources, "units": "um", "summary": summary,
                   "clusters": entries}, stream, indent=1)
        stream.write("\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"spare map {arguments.layout_name}: {summary['clusters']} clusters, {summary['cells']} cells, "
          f"{len(used)} used, {summary['spare_flops']} spare flops on {len(flop_chains)} chains, widest cluster "
          f"{widest} at {spreads[widest][0]:.2f} by {spreads[widest][1]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
