#!/usr/bin/env python3
"""Power of a layout broken down by class, by unit and by flop bank.

Reads the sign-off's own power table (one row per instance, at the typical corner
on the workload), the activity that the power was computed with, and the layout
netlist. Every instance is put in one class; every flop is put in a bank (its
register name without bit indices) and traced through the clock tree to the clock
gate or the clock port that clocks it. A gated bank's load duty is the share of
cycles in which its gate's enable is high; an ungated bank's is not known from
the activity, so its bits' mean and highest toggles per cycle stand for it.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CLASSES = ["clock tree", "clock gates", "registers", "register inverters", "logic", "hold cells",
           "port buffers", "spares", "tie, tap, fill and decap"]
MACRO = re.compile(r"fake(ram|regfile)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def read_netlist(path):
    """{instance: (master, {pin: net})}, {net: driver instance}, {net: [(instance, pin)]}."""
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


def read_activity(path):
    """{pin path 'instance.PIN': (toggles per second, duty)}."""
    activity = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for text in open(path):
        match = line.match(text)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"FAIL power breakdown: unexpected header in {path}: {header}")
        for text in table:
            field = text.rstrip("\n").split("\t")
            if len(field) != 6:
                raise SystemExit(f"FAIL power breakdown: unparsed line in {path}: {text!r}")
            rows[field[0]] = (field[1], float(field[2]), float(field[3]), float(field[4]), float(field[5]))
    return rows


def bank_of(name):
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--activity", required=True, help="the activity check's activity.tcl")
    parser.add_argument("--netlist", required=True, help="the layout netlist that the power check read")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="the macros' power added by the sign-off")
    parser.add_argument("--banks", help="write every flop bank to this file, tab-separated")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    activity = read_activity(arguments.activity)
    cells, drivers, loads = read_netlist(arguments.netlist)
    missing = [name for name in power if power[name][4] > 0 and name not in cells]
    if missing:
        print(f"FAIL power breakdown: {len(missing)} instances with power are not in the netlist, "
              f"for example {missing[0]}")
        return 1
    if not activity:
        print(f"FAIL power breakdown: no activity read from {arguments.activity}")
        return 1
    cycles_per_second = 1e9 / arguments.period

    clock_nets = set()

    def clock_source(net, depth=0):
        """('gate', instance), ('port', name) or ('other', instance) that clocks a net."""
        driver = drivers.get(net)
        if driver is None:
            return ("port", net)
        master = cells[driver][0]
        if master.startswith("ICG"):
            return ("gate", driver)
        if re.match(r"(BUF|INV|CKINV)", master) and depth < 32:
            clock_nets.add(net)
            return clock_source(cells[driver][1]["A"], depth + 1)
        return ("other", driver)

    # the clock tree: every buffer and inverter between a clock port or gate and a
    # clock pin, found from the clock pins of the registers, gates and macros
    tree = set()
    for name, (master, connections) in cells.items():
        for pin in ("CLK", "clk", "rclk", "wclk"):
            net = connections.get(pin)
            depth = 0
            while net and depth < 32:
                driver = drivers.get(net)
                if driver is None or not re.match(r"(BUF|INV|CKINV)", cells[driver][0]):
                    break
                tree.add(driver)
                net = cells[driver][1].get("A")
                depth += 1

    def unit_of(name, seen=0):
        if "." in name:
            return name.split(".")[0]
        master, connections = cells.get(name, ("", {}))
        if seen < 8:
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    for load, _ in loads.get(net, []):
                        unit = unit_of(load, seen + 1)
                        if unit != "top":
                            return unit
        return "top"

    def class_of(name, master):
        if name.startswith("spare_"):
            return "spares"
        if master.startswith("ICG"):
            return "clock gates"
        if name in tree:
            return "clock tree"
        if REGISTER.match(master):
            return "registers"
        if name.startswith("hold"):
            return "hold cells"
        if name.startswith("port_buffer"):
            return "port buffers"
        if re.match(r"(TAPCELL|FILLER|DECAP|TIE)", master):
            return "tie, tap, fill and decap"
        if master.startswith("INV") and re.match(r"_\d+_$", name):
            connections = cells[name][1]
            driver = drivers.get(connections.get("A", ""))
            if driver and REGISTER.match(cells[driver][0]):
                return "register inverters"
        return "logic"

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = 0.0
    for name, (master, internal, switching, leakage, total) in power.items():
        if MACRO.match(master):
            macros += total
            continue
        kind = class_of(name, master)
        row = by_class[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        by_unit[unit_of(name)][kind] += total

    total_cells = sum(row[4] for row in by_class.values())
    print(f"standard cells {total_cells * 1e3:.3f} mW, macros' Liberty power {macros * 1e3:.3f} mW, "
          f"added macro power {arguments.macro_mw:.3f} mW, "
          f"total {(total_cells + macros) * 1e3 + arguments.macro_mw:.3f} mW")
    print()
    print("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
    for kind in CLASSES:
        row = by_class.get(kind, [0, 0, 0, 0, 0])
        print(f"{kind}\t{row[0]}\t{row[1] * 1e3:.3f}\t{row[2] * 1e3:.3f}\t{row[3] * 1e3:.4f}\t{row[4] * 1e3:.3f}")
    print()
    print("unit\t" + "\t".join(CLASSES) + "\ttotal_mw")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = by_unit[unit]
        print(unit + "\t" + "\t".join(f"{values.get(kind, 0) * 1e3:.3f}" for kind in CLASSES)
              + f"\t{sum(values.values()) * 1e3:.3f}")

    # flop banks
    banks = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "internal": 0.0, "sources": set(),
                                             "toggles": [], "duty": []})
    for name, (master, connections) in cells.items():
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        bank = banks[bank_of(name)]
        bank["flops"] += 1
        if name in power:
            bank["power"] += power[name][4]
            bank["internal"] += power[name][1]
        kind, source = clock_source(connections.get("CLK", ""))
        bank["sources"].add((kind, source))
        out = f"{name}.QN" if f"{name}.QN" in activity else f"{name}.Q"
        if out not in activity:
            print(f"FAIL power breakdown: no activity on {out}")
            return 1
        bank["toggles"].append(activity[out][0] / cycles_per_second)
        if kind == "gate":
            enable = activity.get(f"{source}.ENA")
            if enable is None:
                print(f"FAIL power breakdown: no activity on {source}.ENA")
                return 1
            bank["duty"].append(enable[1])
    rows = []
    for bank, data in banks.items():
        kinds = {kind for kind, _ in data["sources"]}
        if kinds == {"gate"}:
            clocking = f"gated ({len(data['sources'])} gates)"
            duty = f"{sum(data['duty']) / len(data['duty']):.4f}"
        elif kinds == {"port"}:
            clocking = "ungated (" + ",".join(sorted(s for _, s in data["sources"])) + ")"
            duty = "-"
        else:
            clocking = "mixed " + ",".join(sorted(f"{k}:{s}" for k, s in data["sources"]))[:60]
            duty = "-"
        toggles = data["toggles"]
        rows.append((data["power"], bank, data["flops"], clocking, duty,
                     sum(toggles) / len(toggles), max(toggles), data["internal"]))
    rows.sort(reverse=True)
    flops = sum(r[2] for r in rows)
    print()
    print(f"flop banks: {len(rows)} banks, {flops} flops")
    out = open(arguments.banks, "w") if arguments.banks else None
    header = "bank\tflops\tclocking\tgate_duty\tmean_toggles_per_cycle\tmax_toggles_per_cycle\tflop_internal_mw\tflop_total_mw"
    if out:
        print(header, file=out)
    for total, bank, count, clocking, duty, mean, peak, internal in rows:
        line = f"{bank}\t{count}\t{clocking}\t{duty}\t{mean:.5f}\t{peak:.5f}\t{internal * 1e3:.4f}\t{total * 1e3:.4f}"
        if out:
            print(line, file=out)
    if out:
        out.close()
    # the tree split at the clock gates: buffers between a clock port and its sinks,
    # and buffers between a gate and its registers
    above = collections.Counter()
    sinks = collections.Counter()
    for name, (master, connections) in cells.items():
        if name in tree:
            kind, source = clock_source(connections["A"])
            key = "below gates" if kind == "gate" else f"above gates ({source})" if kind == "port" else "other"
            above[key] += power.get(name, (0, 0, 0, 0, 0))[4]
            sinks[key, "buffers"] += 1
        for pin in ("CLK", "clk", "rclk", "wclk"):
            if pin in connections and name not in tree:
                kind, source = clock_source(connections[pin])
                key = "below gates" if kind == "gate" else f"above gates ({source})" if kind == "port" else "other"
                sinks[key, "sinks"] += 1
    for key in sorted(above):
        count = sinks[key, "sinks"]
        print(f"clock tree {key}: {sinks[key, 'buffers']} buffers, {above[key] * 1e3:.3f} mW, {count} clock pins, "
              f"{above[key] * 1e6 / max(count, 1):.3f} uW a clock pin")
    ungated = [r for r in rows if r[3].startswith("ungated")]
    gated = [r for r in rows if r[3].startswith("gated")]
    for label, group in (("ungated", ungated), ("gated", gated)):
        count = sum(r[2] for r in group)
        mw = sum(r[0] for r in group) * 1e3
        print(f"{label}: {len(group)} banks, {count} flops, {mw:.3f} mW in the flops, "
              f"{mw * 1e3 / max(count, 1):.3f} uW a flop")
    quiet = [r for r in gated if r[4] != "-" and float(r[4]) < 0.05]
    count = sum(r[2] for r in quiet)
    mw = sum(r[0] for r in quiet) * 1e3
    print(f"gated at a duty below 0.05: {len(quiet)} banks, {count} flops, {mw:.3f} mW in the flops, "
          f"{mw * 1e3 / max(count, 1):.3f} uW a flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
