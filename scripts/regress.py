#!/usr/bin/env python3
"""Many-seed regression of the testbench: runs each bench binary over seeds and periods.

Every run is the compiled bench with its plusargs. A run passes only when it exits with
status 0 and prints 'BENCH PASS'; a 'BENCH FAIL', another exit status, a crash or the
time-out fails it. Each run's verdict is printed and written to the report, and the
script fails when any run fails or when no run was made.

A listed miss (--miss) is a run that fails on a known fault of the design. It is run
and reported like the others, as 'miss', when its first BENCH FAIL line holds the text
given with --miss-says. A listed miss that passes, or fails in another way, fails the
regression, so that the list stays true.
"""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time


def seeds(text):
    result = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        result += list(range(int(low), int(high or low) + 1))
    return result


def run(binary, plusargs, timeout, log):
    start = time.time()
    try:
        done = subprocess.run([binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=timeout, text=True, errors="replace")
        output = done.stdout
        status = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        status = None
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(output)
    failure = next((line.strip() for line in output.splitlines() if "BENCH FAIL" in line), "")
    if status is None:
        return False, f"time-out after {timeout} s", seconds
    if failure:
        return False, failure, seconds
    if status != 0:
        return False, f"exit status {status} without a BENCH FAIL line", seconds
    if "BENCH PASS" not in output:
        return False, "no BENCH PASS line", seconds
    return True, "", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--binary", action="append", required=True, help="RTL=PATH of a compiled bench")
    parser.add_argument("--random", action="append", default=[],
                        help="RTL:TEST:SEEDS:EXTRA, seeded runs of TEST, EXTRA plusargs joined by ','")
    parser.add_argument("--miss", action="append", default=[],
                        help="RTL:TEST:SEEDS:EXTRA, seeded runs that fail on a known fault of the design")
    parser.add_argument("--miss-says", default="", help="text of the first BENCH FAIL line of every listed miss")
    parser.add_argument("--listed", action="append", default=[],
                        help="RTL:FILE, the bench runs that FILE (design JSON) lists")
    parser.add_argument("--periods", default="1.111,1.000", help="clk periods in ns")
    parser.add_argument("--first", action="append", default=[],
                        help="TEST whose runs start ahead of the rest, the longest first")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--out", required=True, help="folder for the logs and report.txt")
    args = parser.parse_args()

    binaries = dict(entry.split("=", 1) for entry in args.binary)
    periods = [p for p in args.periods.split(",") if p]
    if args.miss and not args.miss_says:
        print("regress: --miss needs --miss-says")
        return 1
    runs = []
    misses = set()
    for kind, entries in (("random", args.random), ("miss", args.miss)):
        for entry in entries:
            rtl, test, seed_text, extra = (entry.split(":") + [""])[:4]
            for period in periods:
                for seed in seeds(seed_text):
                    plusargs = [f"+test={test}", f"+seed={seed}"] + [p for p in extra.split(",") if p]
                    if kind == "miss":
                        misses.add(len(runs))
                    runs.append((rtl, f"{test} seed {seed}" + (f" {extra.replace(',', ' ')}" if extra else ""),
                                 period, plusargs))
    for entry in args.listed:
        rtl, path = entry.split(":", 1)
        listed = json.load(open(path))["bench"]["plusargs"]
        if not listed:
            print(f"regress: {path} lists no bench runs")
            return 1
        for period in periods:
            for line in listed:
                runs.append((rtl, f"listed in {os.path.basename(path)}: {line}", period, line.split()))
    if not runs:
        print("regress: no runs")
        return 1
    missing = sorted({rtl for rtl, *_ in runs} - set(binaries))
    if missing:
        print(f"regress: no binary for {', '.join(missing)}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    results = [None] * len(runs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        def start_rank(index):
            test = runs[index][3][0].removeprefix("+test=")
            return args.first.index(test) if test in args.first else len(args.first)

        for index in sorted(range(len(runs)), key=start_rank):
            rtl, label, period, plusargs = runs[index]
            log = os.path.join(args.out, f"run_{index:04d}.log")
            futures[pool.submit(run, binaries[rtl], plusargs + [f"+period_ns={period}"], args.timeout, log)] = index
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    lines = []
    groups = {}
    failed = 0
    missed = 0
    for index, ((rtl, label, period, plusargs), (passed, reason, seconds)) in enumerate(zip(runs, results)):
        if index in misses:
            as_listed = not passed and reason.startswith("BENCH FAIL") and args.miss_says in reason
            verdict = "miss" if as_listed else "FAIL"
            if not as_listed:
                reason = "listed miss passed" if passed else f"listed miss failed otherwise: {reason}"
            kind = "listed miss " + label.split(" seed ")[0]
        else:
            as_listed = False
            verdict = "pass" if passed else "FAIL"
            kind = label.split(" seed ")[0] if " seed " in label else "listed"
        lines.append(f"{rtl} RTL  {period} ns  {label:60s} {verdict} {seconds:6.1f} s  {reason}".rstrip())
        count = groups.setdefault((rtl, period, kind), [0, 0, 0])
        if verdict == "pass":
            count[0] += 1
        elif verdict == "miss":
            count[2] += 1
            missed += 1
        else:
            count[1] += 1
            failed += 1
    summary = [f"{rtl} RTL  {period} ns  {kind:40s} {ok} passed, {bad} failed" + (f", {miss} failed as listed" if miss else "")
               for (rtl, period, kind), (ok, bad, miss) in sorted(groups.items())]
    summary.append(f"regression: {len(runs) - failed - missed} passed, {failed} failed"
                   + (f", {missed} listed misses failed as listed" if args.miss else "") + f" of {len(runs)} runs")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("# generated by scripts/regress.py; logs run_NNNN.log in this folder, in this order\n")
        handle.write("\n".join(lines + [""] + summary) + "\n")
    for line in lines:
        print(line)
    print()
    for line in summary:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
