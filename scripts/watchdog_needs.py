#!/usr/bin/env python3
"""Compares each bench run's cycles in a regression with the watchdog of its test.

The watchdogs are read from the bench's main task, the cycles from the line
'run NAME, stepping S: N cycles' of each run's log. A run needs at most half its
watchdog; the script prints the most cycles of each test and fails when a run needs
more, when a log has no cycle count (a listed miss aside), or when a test has no
watchdog of its own and no default.
"""
import argparse
import os
import re
import sys

WATCHDOG = re.compile(r'^\s*(?:"(\w+)"|(default)):\s*watchdog_cycles\s*=\s*(\d+)\s*;')
CYCLES = re.compile(r"^run (\w+), stepping \w+: (\d+) cycles", re.M)
VERDICT = re.compile(r"^(\S+) RTL\s+(\S+) ns\s+(.*?)\s+(pass|FAIL|miss)\s+[\d.]+ s")


def watchdogs(bench):
    found = {}
    with open(bench) as stream:
        for line in stream:
            match = WATCHDOG.match(line)
            if match:
                found[match.group(1) or "default"] = int(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="the bench source with the watchdog table")
    parser.add_argument("--regress", required=True, help="folder with report.txt and run_NNNN.log")
    parser.add_argument("--factor", type=float, default=2.0, help="watchdog over need, at least")
    args = parser.parse_args()

    limits = watchdogs(args.bench)
    if not limits:
        print(f"FAIL watchdogs: none found in {args.bench}")
        return 1
    try:
        report = open(os.path.join(args.regress, "report.txt")).read().splitlines()
    except OSError as error:
        print(f"FAIL regression report: {error}")
        return 1

    problems = 0
    most = {}
    index = 0
    for line in report:
        if line.startswith("#"):
            continue
        verdict = VERDICT.match(line)
        if not verdict:
            break
        rtl, period, label, result = verdict.groups()
        log = os.path.join(args.regress, f"run_{index:04d}.log")
        index += 1
        try:
            found = CYCLES.search(open(log, errors="replace").read())
        except OSError as error:
            print(f"FAIL {log}: {error}")
            problems += 1
            continue
        if not found:
            if result != "miss":
                print(f"FAIL {log} ({rtl} RTL {period} ns {label}): no cycle count")
                problems += 1
            continue
        test, cycles = found.group(1), int(found.group(2))
        if cycles > most.get(test, (0,))[0]:
            most[test] = (cycles, f"{rtl} RTL {period} ns {label}")
    if index == 0:
        print(f"FAIL regression report: no runs in {args.regress}/report.txt")
        return 1

    print(f"{'test':14s} {'watchdog':>10s} {'most cycles':>12s} {'ratio':>6s}  run")
    for test in sorted(most):
        cycles, where = most[test]
        limit = limits.get(test, limits.get("default"))
        if limit is None:
            print(f"FAIL {test}: no watchdog")
            problems += 1
            continue
        ratio = limit / cycles
        verdict = "" if ratio >= args.factor else f"  FAIL, under {args.factor:g} times"
        problems += ratio < args.factor
        print(f"{test:14s} {limit:10d} {cycles:12d} {ratio:6.2f}  {where}{verdict}")
    if problems:
        print(f"FAIL watchdogs: {problems} problems in {index} runs")
        return 1
    print(f"PASS watchdogs: every run of {index} needs at most 1/{args.factor:g} of its watchdog")
    return 0


if __name__ == "__main__":
    sys.exit(main())
