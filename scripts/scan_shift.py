#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a yelm_rpe netlist, in gate-level simulation."""
import argparse
import collections
import glob
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS = 16
MACRO_MODELS = "macros/*.sv"
MARGIN = 64
PERIOD_NS = 10.0


def read_netlist(path):
    """Ports of the top, and {net: [(instance, cell, pin)]} of every instance."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    body = header.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    pins = collections.defaultdict(list)
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[net].append((name, cell, pin))
    return ports, pins


def trace_chains(pins):
    """For each chain, its length and whether it inverts, from scan_in[i] to scan_out[i]."""
    output_net = {}
    for net, connections in pins.items():
        for name, cell, pin in connections:
            if pin in ("Y", "QN"):
                output_net[name] = net

    def next_stage(net, index):
        """SI pins and the chain's output port that a net reaches through buffers and
        inverters, each with the inversions on the way."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{index}]":
                found.append(("port", inversions))
            for name, cell, pin in pins.get(current, []):
                if pin == "SI":
                    found.append((name, inversions))
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", cell) and name in output_net:
                    pending.append((output_net[name], inversions + cell.startswith(("INV", "CKINV"))))
        return found

    chains = {}
    for index in range(CHAINS):
        net, length, inversions, seen = f"scan_in[{index}]", 0, 0, set()
        while True:
            found = next_stage(net, index)
            if len(found) != 1 or found[0][0] in seen:
                print(f"FAIL chain {index}: the netlist chain breaks or forks at net {net} ({len(found)} ways on)")
                break
            name, more = found[0]
            inversions += more
            if name == "port":
                chains[index] = (length, inversions % 2)
                break
            seen.add(name)
            length += 1
            inversions += 1
            net = output_net.get(name)
    return chains


def cell_models(folder, platform):
    """The kit's RVT models, with copies renamed for LVT and SLVT, which the kit ships without."""
    os.makedirs(folder, exist_ok=True)
    sources = sorted(glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    sources.append(f"{platform}/verilog/stdcell/empty.v")
    files = list(sources)
    for vt in ("L", "SL"):
        for source in sources:
            copy = os.path.join(folder, f"{vt}_{os.path.basename(source)}")
            text = open(source).read()
            open(copy, "w").write(re.sub(r"(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{vt}", text))
            files.append(copy)
    return files


def testbench(path, top, ports, cycles, seed):
    generator = random.Random(seed)
    patterns = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in range(CHAINS)}
    half = PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{CHAINS - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  always #{half} clk = ~clk;")
    lines.append(f"  always #{half} ref_clk = ~ref_clk;")
    lines.append("  initial begin")
    for index in range(CHAINS):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
    for name, (direction, width) in ports.items():
        if direction != "input" or name in ("clk", "ref_clk"):
            continue
        value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "ref_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    clk = 1'b0;",
        "    ref_clk = 1'b0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      $display(\"SCAN %0d %b\", cycle, scan_out);",
        f"      for (int chain = 0; chain < {CHAINS}; chain = chain + 1) scan_in[chain] = pattern[chain][cycle];",
        "    end",
        "    $display(\"SCAN END\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="yelm_rpe")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    ports, pins = read_netlist(arguments.netlist)
    chains = trace_chains(pins)
    if len(chains) != CHAINS:
        print(f"FAIL scan shift: {CHAINS - len(chains)} chains can't be traced in the netlist")
        return 1
    cycles = max(length for length, _ in chains.values()) + MARGIN

    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    patterns = testbench(bench, arguments.top, ports, cycles, arguments.seed)
    files = cell_models(os.path.join(arguments.work, "cells"), arguments.platform)
    files += sorted(glob.glob(MACRO_MODELS)) + [os.path.abspath(arguments.netlist), bench]
    file_list = os.path.join(arguments.work, "files.f")
    open(file_list, "w").write("\n".join(os.path.abspath(path) for path in files) + "\n")

    command = shlex.split(arguments.simulator.format(files=file_list, top="scan_shift_tb"))
    log = os.path.join(arguments.work, "simulation.log")
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seen = {}
    for line in open(log):
        match = re.match(r"SCAN (\d+) ([01xzXZ]{16})$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)[::-1]
    if status or len(seen) != cycles:
        print(f"FAIL scan shift: the simulation ended with status {status} after {len(seen)} of {cycles} cycles, see {log}")
        return 1

    # The bit given at the falling edge of cycle c is taken by the first flop at the next
    # rising edge and leaves the last one in time to be read at falling edge c + length.
    failed = 0
    for index in range(CHAINS):
        length, inverted = chains[index]
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle][index] != str(patterns[index][cycle - length] ^ inverted)]
        checked = cycles - length
        verdict = "PASS" if not wrong and checked > 0 else "FAIL"
        failed += verdict == "FAIL"
        detail = f"first wrong bit in cycle {wrong[0]}" if wrong else f"{checked} bits out as shifted in"
        print(f"{verdict} chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}, {detail}")
    print(f"{failed} of {CHAINS} chains failed" if failed else f"all {CHAINS} chains shift")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
