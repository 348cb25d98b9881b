#!/usr/bin/env python3
"""Run the planted cases of the C0 unit proofs; pass only if every one fails as listed."""

import argparse
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent


def prepare(name, c0_rtl, out):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(c0_rtl, folder / "rtl")
    patch = HERE / "faults" / f"{name}.patch"
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                              "--reject-file=-", "--quiet", "-d", str(folder)],
                             stdin=patch.open(), capture_output=True, text=True)
    if applied.returncode != 0:
        return f"{patch} does not apply to the C0 RTL: {applied.stdout.strip()} {applied.stderr.strip()}"
    return None


def run_case(name, case, args, out):
    problem = prepare(name, Path(args.c0), out)
    if problem:
        return False, problem
    folder = out / name
    if "unit" in case:
        command = [sys.executable, str(HERE / "unit_proof.py"), "--unit", case["unit"], "--units", args.units,
                   "--c0", str(folder / "rtl"), "--b1", args.b1, "--out", str(folder / "proof"),
                   "--expect", case["verdict"]]
    else:
        command = [sys.executable, str(HERE / "changed_units.py"), "--units", args.units,
                   "--c0", str(folder / "rtl"), "--b1", args.b1]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if "unit" in case:
        said = next((line for line in lines if line.startswith("c0-proof ")), result.stderr.strip()[-200:])
        seen = result.returncode == 0 and case["says"] in said
    else:
        said = next((line for line in lines if case["says"] in line), "; ".join(line for line in lines if "FAIL" in line))
        seen = result.returncode != 0 and case["says"] in said
    return seen, said


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--c0", required=True, help="folder of the C0 RTL")
    parser.add_argument("--b1", required=True, help="folder of the B1 RTL")
    parser.add_argument("--units", required=True, help="the proofs' unit list")
    parser.add_argument("--cases", default=str(HERE / "faults" / "cases.toml"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    cases = tomllib.loads(Path(args.cases).read_text())
    patches = {path.stem for path in (HERE / "faults").glob("*.patch")}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = 0
    for name in sorted(patches ^ set(cases)):
        print(f"c0-proofs-bad: {name} has a patch or a case entry but not both")
        failed += 1
    names = [name for name in cases if name in patches]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run_case(name, cases[name], args, out), names))
    for name, (seen, said) in zip(names, results):
        print(f"c0-proofs-bad: {name} {'fails as it must' if seen else 'WENT UNSEEN'}: {said}")
        failed += not seen

    if failed:
        print(f"c0-proofs-bad: FAIL, {failed} of {len(names)} planted cases did not fail as listed")
        return 1
    print(f"c0-proofs-bad: all {len(names)} planted cases fail as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
