#!/usr/bin/env python3
"""Move input pins of a synthesized netlist as a respin table of eco/ says.

The table is the Tcl list allocator_changes of an eco/allocator_*.tcl file:
instance, pin, the register whose inverter and buffer tree the pin leaves, the
net that it joins ({pin NAME}, {qn REGISTER}, {inverse REGISTER} or {net NAME})
and the reason. Every row is checked before any pin moves, and only the moved
connections change in the text.
"""
import argparse
import re
import sys
import tkinter

OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}
STATEMENT = re.compile(r"^([ \t]*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_table(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    words = tcl.splitlist(tcl.eval("set allocator_changes"))
    if len(words) % 5:
        sys.exit(f"FAIL {path}: allocator_changes is not in rows of five")
    rows = []
    for index in range(0, len(words), 5):
        name, pin, tree, spec, reason = words[index:index + 5]
        rows.append((name, pin, tree, tuple(tcl.splitlist(spec)), reason))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    for match in STATEMENT.finditer(text):
        kind, name, body = match.group(2), match.group(3), match.group(4)
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\").rstrip()] = (kind, pins, match)
    loads = {}
    for name, (kind, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    def register(prefix):
        found = [name for name, (kind, _, _) in instances.items()
                 if name.startswith(prefix + "$") and kind.startswith(("SDF", "DFF"))]
        if len(found) != 1:
            sys.exit(f"FAIL {len(found)} registers match {prefix}")
        return found[0]

    def tree(prefix):
        nets = [instances[register(prefix)][1]["QN"]]
        for net in nets:
            for name, pin in loads.get(net, []):
                kind, pins, _ = instances[name]
                if pin == "A" and kind.startswith(("INV", "BUF", "HB")) and pins.get("Y") not in nets:
                    nets.append(pins["Y"])
        return nets

    def source(name, spec):
        kind, value = spec
        if kind == "pin":
            return instances[name][1][value]
        if kind == "qn":
            return instances[register(value)][1]["QN"]
        if kind == "inverse":
            start = instances[register(value)][1]["QN"]
            for load, pin in loads.get(start, []):
                if instances[load][0].startswith("INV"):
                    return instances[load][1]["Y"]
            sys.exit(f"FAIL {name}: no inverter on the output of {value}")
        if kind == "net":
            if value not in loads and not any(value in pins.values() for _, pins, _ in instances.values()):
                sys.exit(f"FAIL {name}: no net {value}")
            return value
        sys.exit(f"FAIL {name}: unknown source {spec}")

    trees = {}
    moves = {}
    for name, pin, register_name, spec, reason in read_table(args.changes):
        if name not in instances or pin not in instances[name][1]:
            sys.exit(f"FAIL {name}/{pin} is not in {args.netlist}")
        if register_name not in trees:
            trees[register_name] = tree(f"u_replica_table.{register_name}")
        old = instances[name][1][pin]
        if old not in trees[register_name]:
            sys.exit(f"FAIL {name}/{pin} is on {old}, outside the {register_name} tree")
        new = source(name, spec)
        moves.setdefault(name, {})[pin] = new
        print(f"{name}/{pin} from {old} to {new}, {reason}")

    # later statements first, so that earlier offsets stay valid
    for name in sorted(moves, key=lambda item: instances[item][2].start(), reverse=True):
        match = instances[name][2]
        body = match.group(4)
        for pin, net in moves[name].items():
            body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, lambda _: f".{pin}({net})", body)
            if count != 1:
                sys.exit(f"FAIL {name}/{pin} is connected {count} times")
        start, end = match.span(4)
        text = text[:start] + body + text[end:]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{sum(len(pins) for pins in moves.values())} pins moved on {len(moves)} cells")


if __name__ == "__main__":
    main()
