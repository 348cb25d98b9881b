#!/usr/bin/env python3
"""Every unit of C0 that differs from B1 must have a proof, and the top may differ only by
connecting scan_en."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

TOP = "yelm_rpe"
SCAN_ENABLE = [".", "scan_en", "(", "scan_en", ")"]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"[A-Za-z_$][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", text)


def module_before(words, index):
    """The module name of an instance whose name is at index + 1, past any parameter list."""
    if words[index] != ")":
        return words[index]
    depth = 0
    for position in range(index, 0, -1):
        if words[position] == ")":
            depth += 1
        elif words[position] == "(":
            depth -= 1
            if depth == 0:
                return words[position - 2]
    return None


def instance_of(words, index):
    """The module and instance name whose port list holds words[index]."""
    depth = 0
    for position in range(index - 1, 1, -1):
        if words[position] == ")":
            depth += 1
        elif words[position] == "(":
            if depth == 0:
                return module_before(words, position - 2), words[position - 1]
            depth -= 1
    return None, None


def without_scan_enable(words):
    """The tokens with every scan_en connection taken out, and the instances that had one."""
    kept = []
    connected = set()
    index = 0
    while index < len(words):
        if words[index:index + len(SCAN_ENABLE)] == SCAN_ENABLE:
            connected.add(instance_of(words, index))
            index += len(SCAN_ENABLE)
            if index < len(words) and words[index] == ",":
                index += 1
            elif kept and kept[-1] == ",":
                kept.pop()
            continue
        kept.append(words[index])
        index += 1
    return kept, connected


def top_wiring(c0_file, b1_file, scan_units):
    """Without their scan_en connections the two tops must be equal token for token."""
    c0_words, c0_connected = without_scan_enable(tokens(Path(c0_file).read_text()))
    b1_words, b1_connected = without_scan_enable(tokens(Path(b1_file).read_text()))
    problems = []
    if c0_words != b1_words:
        at = next((i for i, (a, b) in enumerate(zip(c0_words, b1_words)) if a != b), min(len(c0_words), len(b1_words)))
        problems.append(f"the top differs from B1's beyond scan_en near: C0 '{' '.join(c0_words[max(0, at - 8):at + 8])}', "
                        f"B1 '{' '.join(b1_words[max(0, at - 8):at + 8])}'")
    for module, instance in sorted(b1_connected - c0_connected):
        problems.append(f"{instance} ({module}) loses its scan_en connection")
    added = c0_connected - b1_connected
    for module in scan_units:
        if module not in {found for found, _ in added}:
            problems.append(f"{module} gained scan_en but the top does not connect it to scan_en")
    for module, instance in sorted(added):
        if module not in scan_units:
            problems.append(f"{instance} ({module}) gets a scan_en connection but its unit gained no scan_en")
    return problems, sorted(f"{instance} ({module})" for module, instance in added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--c0", required=True, help="folder of the C0 RTL")
    parser.add_argument("--b1", required=True, help="folder of the B1 RTL")
    parser.add_argument("--units", required=True, help="the proofs' unit list")
    args = parser.parse_args()

    proven = set(tomllib.loads(Path(args.units).read_text()).get("unit", {}))
    c0_files = {path.name for path in Path(args.c0).glob("*.sv")}
    b1_files = {path.name for path in Path(args.b1).glob("*.sv")}
    problems = []
    if not b1_files:
        problems.append(f"no B1 RTL in {args.b1}")
    if c0_files != b1_files:
        problems.append(f"the file sets differ: C0 only {sorted(c0_files - b1_files)}, B1 only {sorted(b1_files - c0_files)}")

    changed = sorted(name[:-3] for name in c0_files & b1_files
                     if (Path(args.c0) / name).read_bytes() != (Path(args.b1) / name).read_bytes())
    scan_units = []
    for unit in changed:
        c0_text = (Path(args.c0) / f"{unit}.sv").read_text()
        b1_text = (Path(args.b1) / f"{unit}.sv").read_text()
        if re.search(r"\binput\s+logic\s+scan_en\b", c0_text) and not re.search(r"\bscan_en\b", b1_text):
            scan_units.append(unit)

    for unit in changed:
        if unit == TOP:
            wiring, added = top_wiring(Path(args.c0) / f"{TOP}.sv", Path(args.b1) / f"{TOP}.sv", scan_units)
            problems += wiring
            print(f"c0-proofs: {TOP} differs, checked as wiring: scan_en added on {', '.join(added) or 'no instance'}")
        elif unit in proven:
            print(f"c0-proofs: {unit} differs, proven against B1")
        else:
            problems.append(f"{unit} differs from B1 and has no proof")
    for unit in sorted(proven - set(changed)):
        print(f"c0-proofs: {unit} is equal to B1's file and is proven all the same")

    for problem in problems:
        print(f"c0-proofs: FAIL {problem}")
    if problems:
        return 1
    print(f"c0-proofs: changed units {len(changed)}, every one proven or checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
