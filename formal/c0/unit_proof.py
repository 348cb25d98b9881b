#!/usr/bin/env python3
"""Prove one unit of stepping C0 equal to the same unit of B1 on smtbmc with z3."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
MACRO_TYPES = ("rpe_sram_1rw", "rpe_regfile_2p")
FLOPS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr", "$dlatch", "$ff")
ENGINE = "smtbmc z3"

# functional mode: the test enable is low, as the sign-off holds it
TIED = {"scan_en": "1'b0"}


class ProofError(Exception):
    pass


def top_parameters(top_file, unit):
    """Parameter values that the top gives the unit's instance, from the top's defaults."""
    text = re.sub(r"//[^\n]*", "", Path(top_file).read_text())
    defaults = {name: value for name, value in
                re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", text.split(");", 1)[0])}
    match = re.search(rf"\b{unit}\s*(#\s*\((.*?)\)\s*)?\w+\s*\(", text, re.S)
    if not match:
        raise ProofError(f"{unit} has no instance in {top_file}")
    values = {}
    for name, expression in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(2) or ""):
        if expression.isdigit():
            values[name] = expression
        elif expression in defaults:
            values[name] = defaults[expression]
        else:
            raise ProofError(f"{unit}.{name} is set to {expression}, which the top does not define")
    return values


def run(command, log, timeout):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def gates_to_enables(module, clock):
    """Each flop on a gate's gated_clk becomes a flop on clk that loads when the gate's
    enable or test_enable is high."""
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    opened = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "rpe_clock_gate":
            continue
        connections = cell["connections"]
        if connections["clk"] != [clock]:
            raise ProofError(f"gate {name} is not clocked by clk")
        opened[connections["gated_clk"][0]] = next_bit
        cells[f"$open${name}"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["enable"], "B": connections["test_enable"], "Y": [next_bit]},
        }
        module["netnames"][name + ".open"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        next_bit += 1
        del cells[name]

    for name, cell in cells.items():
        if cell["type"].startswith("$mem"):
            raise ProofError(f"{name} is a memory, whose words would go unmatched")
        if cell["type"] in FLOPS:
            if cell["type"] != "$dff" or cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
                raise ProofError(f"{name} is a {cell['type']}, which the gate model does not take")
            clk = cell["connections"]["CLK"][0]
            if clk in opened:
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["EN"] = [opened[clk]]
                cell["connections"]["CLK"] = [clock]
            elif clk != clock:
                raise ProofError(f"{name} is clocked by neither clk nor a gate")
        else:
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and set(bits) & set(opened):
                    raise ProofError(f"a gated clock reaches {name}.{port}, which is not a flop's clock")
    for name, port in module["ports"].items():
        if port["direction"] == "output" and set(port["bits"]) & set(opened):
            raise ProofError(f"a gated clock leaves the unit at {name}")
    return len(opened)


def prepare(side, rtl, unit, parameters, out, timeout):
    """Elaborate one side with the gates as load enables, macros cut out and every register exposed."""
    source = Path(rtl) / f"{unit}.sv"
    if not source.is_file():
        raise ProofError(f"{source} is missing")
    overrides = " ".join(f"-G {name}={value}" for name, value in sorted(parameters.items()))
    macros = " ".join(f"t:{name}" for name in MACRO_TYPES)
    # C0's logic reads B1's copy of each register, which the miter asserts equal to its own
    cut = "-cut" if side == "c0" else ""
    elaborate = f"""
read_slang --top {unit} {overrides} {HERE / 'black_boxes.sv'} {source.resolve()}
hierarchy -top {unit}
proc
flatten
opt_clean
tee -q -o {side}.ports select -list x:*
tee -q -o {side}.macros select -list {macros}
expose -dff {cut}
expose -evert {macros}
write_json {side}.elaborated.json
"""
    (out / f"{side}.elaborate.ys").write_text(elaborate)
    if run(["yosys", "-q", "-l", f"{side}.elaborate.log", f"{side}.elaborate.ys"], out / f"{side}.elaborate.out", timeout) != 0:
        raise ProofError(f"yosys failed on the {side} side, see {out / (side + '.elaborate.log')}")

    design = json.loads((out / f"{side}.elaborated.json").read_text())
    module = design["modules"][unit]
    gates = gates_to_enables(module, module["ports"]["clk"]["bits"][0])
    design["modules"] = {f"{unit}_{side}": module}
    (out / f"{side}.json").write_text(json.dumps(design))

    convert = f"""
read_json {side}.json
hierarchy -top {unit}_{side}
write_rtlil {side}.il
"""
    (out / f"{side}.ys").write_text(convert)
    if run(["yosys", "-q", "-l", f"{side}.yosys.log", f"{side}.ys"], out / f"{side}.yosys.out", timeout) != 0:
        raise ProofError(f"yosys failed on the {side} side, see {out / (side + '.yosys.log')}")

    listed = lambda name: {line.split("/", 1)[1] for line in (out / name).read_text().split() if "/" in line}
    interface = listed(f"{side}.ports")
    instances = listed(f"{side}.macros")

    driven = {}
    for cell in module["cells"].values():
        if cell["type"] in FLOPS:
            for bit in cell["connections"]["Q"]:
                driven[bit] = cell["type"]

    result = {"inputs": {}, "outputs": {}, "macro_in": {}, "macro_out": {},
              "registers": {}, "cut": {}, "gates": gates}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        instance = next((i for i in instances if name.startswith(i + ".")), None)
        if name.endswith(".i") and name[:-2] in module["ports"] and port["direction"] == "input":
            result["cut"][name[:-2]] = width
        elif name in interface:
            result["inputs" if port["direction"] == "input" else "outputs"][name] = width
        elif instance:
            # a macro output is an input of the cut-open unit
            result["macro_out" if port["direction"] == "input" else "macro_in"][name] = width
        else:
            kinds = {driven.get(bit) for bit in port["bits"]}
            if None in kinds:
                raise ProofError(f"{side} {unit}: {name} is exposed but not wholly driven by flops")
            result["registers"][name] = width

    # an output that is a register of its own, not a copy of an internal one
    internal = {bit for name in result["registers"] for bit in module["ports"][name]["bits"]}
    for name in result["outputs"]:
        bits = module["ports"][name]["bits"]
        if all(driven.get(bit) for bit in bits) and not internal & set(bits):
            result["registers"][name] = result["outputs"][name]

    compared = {bit for name in result["registers"] for bit in module["ports"][name]["bits"]}
    if set(driven) - compared:
        raise ProofError(f"{side} {unit}: {len(set(driven) - compared)} flop bits belong to no register")
    return result


def identifier(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def port(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def compare(unit, c0, b1, listed):
    """Match the interfaces and registers; any difference not listed with its reason stops the proof."""
    problems = []
    extra_inputs = set(c0["inputs"]) - set(b1["inputs"])
    if extra_inputs - {"scan_en"} or set(b1["inputs"]) - set(c0["inputs"]):
        problems.append(f"inputs differ: C0 only {sorted(extra_inputs)}, "
                        f"B1 only {sorted(set(b1['inputs']) - set(c0['inputs']))}")
    for kind in ("outputs", "macro_in", "macro_out"):
        if set(c0[kind]) != set(b1[kind]):
            problems.append(f"{kind} differ: C0 only {sorted(set(c0[kind]) - set(b1[kind]))}, "
                            f"B1 only {sorted(set(b1[kind]) - set(c0[kind]))}")
    for kind in ("inputs", "outputs", "macro_in", "macro_out", "registers"):
        for name in set(c0[kind]) & set(b1[kind]):
            if c0[kind][name] != b1[kind][name]:
                problems.append(f"{name} is {c0[kind][name]} bits in C0 and {b1[kind][name]} in B1")

    unmatched = {("c0", name) for name in set(c0["registers"]) - set(b1["registers"])}
    unmatched |= {("b1", name) for name in set(b1["registers"]) - set(c0["registers"])}
    expected = {(side, name) for side in ("c0", "b1") for name in listed.get(side, {})}
    for side, name in sorted(unmatched - expected):
        problems.append(f"register {name} of {side.upper()} has no register of the same name "
                        f"in the other stepping and is not listed")
    for side, name in sorted(expected - unmatched):
        problems.append(f"register {name} of {side.upper()} is listed as unmatched but is not")
    if problems:
        raise ProofError(f"{unit}: " + "; ".join(problems))
    return sorted(set(c0["registers"]) & set(b1["registers"]))


def write_miter(unit, c0, b1, matched, out):
    """Both steppings on the same inputs and macro outputs, every output, macro input and
    matched register compared in every step."""
    kind_of = lambda name: "output" if name in b1["outputs"] else "register"
    compared = [("output", name, b1["outputs"][name]) for name in sorted(b1["outputs"])]
    compared += [("macro", name, b1["macro_in"][name]) for name in sorted(b1["macro_in"])]
    compared += [("register", name, b1["registers"][name]) for name in matched if name not in b1["outputs"]]
    own = {"c0": sorted(set(c0["registers"]) - set(matched) - set(c0["outputs"])),
           "b1": sorted(set(b1["registers"]) - set(matched) - set(b1["outputs"]))}
    signal = lambda side, kind, name: f"{side}_{kind}_{identifier(name)}"

    ports = [f"  input logic [{width - 1}:0] {name}" for name, width in sorted(b1["inputs"].items())]
    ports += [f"  input logic [{width - 1}:0] macro_{identifier(name)}"
              for name, width in sorted(b1["macro_out"].items())]
    lines = ["module c0_miter (", ",\n".join(ports), ");", ""]

    for side, ports_of in (("c0", c0), ("b1", b1)):
        for kind, name, width in compared:
            lines.append(f"  logic [{width - 1}:0] {signal(side, kind, name)};")
        for name in own[side]:
            lines.append(f"  logic [{ports_of['registers'][name] - 1}:0] {signal(side, 'register', name)};")
    lines.append("")

    for side, ports_of in (("c0", c0), ("b1", b1)):
        connections = []
        for name in sorted(ports_of["inputs"]):
            connections.append(f"    .{port(name)}({TIED.get(name, name)})")
        for name in sorted(ports_of["macro_out"]):
            connections.append(f"    .{port(name)}(macro_{identifier(name)})")
        for kind, name, width in compared:
            connections.append(f"    .{port(name)}({signal(side, kind, name)})")
        for name in own[side]:
            connections.append(f"    .{port(name)}({signal(side, 'register', name)})")
        for name in sorted(ports_of["cut"]):
            source = "b1" if name in matched else side
            connections.append(f"    .{port(name + '.i')}({signal(source, kind_of(name), name)})")
        lines += [f"  {unit}_{side} {side} (", ",\n".join(connections), "  );", ""]

    registers_equal = " &&\n        ".join(
        f"{signal('c0', kind_of(name), name)} == {signal('b1', kind_of(name), name)}" for name in matched)
    lines += [
        "  always @* begin",
        "    if ($initstate) begin",
        f"      assume ({registers_equal or '1'});",
        "    end",
    ]
    for kind, name, width in compared:
        label = f"{kind}_{identifier(name)}"
        lines.append(f"    {label}: assert ({signal('c0', kind, name)} == {signal('b1', kind, name)});")
    lines += ["  end", "", "endmodule"]
    (out / "miter.sv").write_text("\n".join(lines) + "\n")
    return {f"{kind}_{identifier(name)}": f"{kind} {name}" for kind, name, width in compared}


def write_sby(unit, depth, timeout, out):
    (out / "proof.sby").write_text(f"""[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
{ENGINE}

[script]
read_rtlil c0.il
read_rtlil b1.il
read_verilog -formal -sv miter.sv
prep -flatten -top c0_miter

[files]
{out / 'c0.il'}
{out / 'b1.il'}
{out / 'miter.sv'}
""")


def write_registers(unit, parameters, c0, b1, matched, listed, out):
    lines = [f"unit {unit}, parameters {parameters or 'none'}", ""]
    lines.append(f"matched registers: {len(matched)}, "
                 f"{sum(b1['registers'][name] for name in matched)} bits")
    lines += [f"  {name} [{b1['registers'][name]}]" for name in matched]
    for side in ("c0", "b1"):
        for name, reason in sorted(listed.get(side, {}).items()):
            lines.append(f"unmatched {side.upper()} register {name}: {reason}")
    for side, ports_of in (("c0", c0), ("b1", b1)):
        lines.append(f"clock gates of {side.upper()}: {ports_of['gates']}")
    lines.append(f"macro ports compared: {len(b1['macro_in'])}, shared: {len(b1['macro_out'])}")
    (out / "registers.txt").write_text("\n".join(lines) + "\n")


def failed_properties(log, labels):
    found = []
    for line in log.read_text(errors="replace").splitlines():
        match = re.search(r"Assert failed in c0_miter: .*?(\w+)\s*$", line)
        if match:
            label = match.group(1)
            found.append(labels.get(label, label))
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--c0", required=True, help="folder of the C0 RTL")
    parser.add_argument("--b1", required=True, help="folder of the B1 RTL")
    parser.add_argument("--units", default=str(HERE / "units.toml"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", default="PASS", choices=("PASS", "FAIL", "ERROR"),
                        help="the verdict that the run must end in")
    args = parser.parse_args()

    unit = args.unit
    c0_rtl = Path(args.c0).resolve()
    b1_rtl = Path(args.b1).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("status.txt", "miter.sv", "proof.sby"):
        (out / stale).unlink(missing_ok=True)
    start = time.monotonic()

    settings = tomllib.loads(Path(args.units).read_text())
    depth = settings["depth"]
    timeout = settings["timeout"]
    unit_settings = settings.get("unit", {}).get(unit)
    verdict, detail = "ERROR", ""
    try:
        if unit_settings is None:
            raise ProofError(f"{unit} is not listed in {args.units}")
        depth = unit_settings.get("depth", depth)
        timeout = unit_settings.get("timeout", timeout)
        listed = unit_settings.get("unmatched", {})
        parameters = top_parameters(b1_rtl / "yelm_rpe.sv", unit)
        os.chdir(out)
        c0 = prepare("c0", c0_rtl, unit, parameters, out, timeout)
        b1 = prepare("b1", b1_rtl, unit, parameters, out, timeout)
        matched = compare(unit, c0, b1, listed)
        labels = write_miter(unit, c0, b1, matched, out)
        write_registers(unit, parameters, c0, b1, matched, listed, out)
        write_sby(unit, depth, timeout, out)
        try:
            # base case and induction one after the other, so that a proof holds one solver
            code = run(["sby", "-f", "-j", "1", "-d", str(out / "sby"), str(out / "proof.sby")], out / "sby.log",
                       timeout + 120)
        except subprocess.TimeoutExpired:
            code = None
        status_file = out / "sby" / "status"
        status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
        if code is None:
            status = "TIMEOUT"
        verdict = "PASS" if status == "PASS" and code == 0 else ("FAIL" if status == "FAIL" else status)
        if verdict == "FAIL":
            detail = (f"counterexample on {', '.join(failed_properties(out / 'sby.log', labels))}, "
                      f"trace {Path(args.out) / 'sby' / 'engine_0' / 'trace.vcd'}")
    except (ProofError, subprocess.TimeoutExpired) as error:
        verdict, detail = "ERROR", str(error)
    seconds = time.monotonic() - start
    (out / "status.txt").write_text(f"{verdict} {seconds:.1f}\n")

    summary = f"c0-proof {unit}: {verdict}, {ENGINE}, depth {depth}, {seconds:.1f} s"
    print(summary + (f" ({detail})" if detail else ""))
    return 0 if verdict == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())
