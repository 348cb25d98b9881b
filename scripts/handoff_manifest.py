#!/usr/bin/env python3
"""Manifest of one layout's hand-off folder: each view's size and checksum, and the run that made it."""
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

TOP = "yelm_rpe"
MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
COPIED = [f"{TOP}.gds", f"{TOP}.v", f"{TOP}.spef"]

# the stepping whose function each grade layout carries
GRADE_STEPPINGS = {"1g": "B0", "1g_b1": "B1"}
STARTS = {"A0": "the routed A0 database", "grade": "the grade's routed database"}
# the RTL of each stepping that is laid out anew rather than respun
NEW_LAYOUTS = {"c0": "the C0 RTL (the B1 RTL with the clock gates of the patches in c0/)"}


def expected_views():
    views = {
        f"{TOP}.gds": {"view": "layout, copied from the final layout"},
        f"{TOP}.v": {"view": "netlist of the final layout, without fill and tap cells"},
        f"{TOP}.spef": {
            "view": "parasitics extracted from the final layout",
            "corners": ["SS", "TT", "FF"],
            "note": "The kit has one set of extraction rules, which serves every corner, so this one SPEF "
                    "stands for SS, TT and FF.",
        },
        f"{TOP}.lef": {
            "view": "abstract",
            "note": "The macro is the die's bounding square. M1 to M7 are obstructed over all of it, and the "
                    "notch (the north-east 0.4S by 0.4S) on every other layer. VDD and VSS are the M7 straps.",
        },
    }
    views["spare_map.json"] = {
        "view": "spare-cell map",
        "note": "Every spare cluster with its position and cells, each cell free or used, and for each spare "
                "flop its clock leaf and its place in its scan chain, generated from the final layout.",
    }
    for mode in MODES:
        for corner in CORNERS:
            views[f"{TOP}_{mode}_{corner}.sdc"] = {
                "view": "constraints", "mode": mode, "corner": corner.upper(),
                "note": "Stands alone. Port delays count from the register that the project SDC takes as "
                        "the mean clock arrival at this corner, named by -reference_pin.",
            }
            views[f"{TOP}_{mode}_{corner}.lib"] = {
                "view": "timing model", "mode": mode, "corner": corner.upper(),
                "note": "Written with this corner's libraries alone, on the extracted parasitics, from the "
                        "constraints of the same mode and corner without set_driving_cell.",
            }
    return views


def content_faults(path, name):
    """Faults of one view that a reader would meet first."""
    if os.path.getsize(path) == 0:
        return [f"{name} is empty"]
    if name.endswith(".gds"):
        with open(path, "rb") as stream:
            return [] if stream.read(4) == b"\x00\x06\x00\x02" else [f"{name} does not begin with a GDSII header"]
    with open(path, errors="replace") as stream:
        text = stream.read()
    faults = []
    if name.endswith(".lef"):
        if not re.search(rf"^MACRO {TOP}$", text, re.M):
            faults.append(f"{name} has no macro {TOP}")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}$", text, re.M | re.S)
            if not pin or f"USE {use} ;" not in pin.group(1) or "LAYER M7 ;" not in pin.group(1):
                faults.append(f"{name} has no {use.lower()} pin {net} on M7")
    elif name.endswith(".lib"):
        if not re.search(rf'^\s*cell\s*\(\s*"?{TOP}"?\s*\)', text, re.M):
            faults.append(f"{name} has no cell {TOP}")
    elif name.endswith(".sdc"):
        if not re.search(r"^create_clock ", text, re.M):
            faults.append(f"{name} creates no clock")
        for line in text.splitlines():
            if re.match(r"\s*source\s", line) or (not line.startswith("#") and "/opt/" in line):
                faults.append(f"{name} reads another file: {line.strip()}")
    elif name.endswith(".v"):
        if not re.search(rf"^module {TOP}\b", text, re.M):
            faults.append(f"{name} has no module {TOP}")
    elif name.endswith(".spef"):
        if not text.startswith("*SPEF"):
            faults.append(f"{name} does not begin with *SPEF")
    return faults


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder of one layout")
    parser.add_argument("--stepping", required=True, help="a0, b0, b1, c0, 1g or 1g_b1")
    parser.add_argument("--layout", required=True, help="folder of the final layout that the views come from")
    parser.add_argument("--layout-sums", required=True, help="sha256sum of the final layout's files")
    parser.add_argument("--checks", nargs="*", default=[], help="summaries of the constraint checks")
    parser.add_argument("--respin", nargs="*", default=[], help="respin scripts copied into eco/")
    parser.add_argument("--base", action="store_true", help="the stepping is the base layout, without respin scripts")
    parser.add_argument("--anew", action="store_true",
                        help="a stepping laid out anew from its own RTL, without respin scripts")
    parser.add_argument("--grade", action="store_true",
                        help="a layout of the 1.0 GHz grade; without --respin, the one laid out anew")
    parser.add_argument("--start", choices=sorted(STARTS), default="A0",
                        help="the routed database that the respin scripts start from")
    parser.add_argument("--reports", nargs="*", default=[], help="reports that the folder holds beside the views")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = arguments.folder
    faults = []

    # views
    views = expected_views()
    for name in arguments.reports:
        views[name] = {"view": "report"}
    found = sorted(name for name in os.listdir(folder) if name not in ("eco", os.path.basename(arguments.out)))
    for name in sorted(set(found) - set(views)):
        faults.append(f"{name} is no hand-off view")
    for name in sorted(set(views) - set(found)):
        faults.append(f"{name} is missing")

    # copies of the final layout
    layout_sums = {}
    with open(arguments.layout_sums) as stream:
        for line in stream:
            digest, name = line.split()
            layout_sums[name.lstrip("*")] = digest

    files = []
    for name in sorted(set(views) & set(found)):
        path = os.path.join(folder, name)
        faults.extend(content_faults(path, name))
        digest = checksum(path)
        if name in COPIED and layout_sums.get(name) != digest:
            faults.append(f"{name} differs from the final layout's {name}")
        files.append({"file": name, "bytes": os.path.getsize(path), "sha256": digest, **views[name]})

    # respin scripts
    eco = os.path.join(folder, "eco")
    scripts = sorted(os.listdir(eco)) if os.path.isdir(eco) else []
    if arguments.base or arguments.anew or (arguments.grade and not arguments.respin):
        if arguments.anew:
            rtl = NEW_LAYOUTS.get(arguments.stepping)
            if not rtl:
                faults.append(f"no RTL is known for a new layout of {arguments.stepping}")
            respin = (f"{arguments.stepping.upper()} is laid out anew from {rtl}, and no respin script changes it, "
                      f"so eco/ is empty.")
        elif arguments.grade:
            respin = ("The 1.0 GHz grade is laid out anew from the B0 RTL, and no respin script changes it, "
                      "so eco/ is empty.")
        else:
            respin = f"{arguments.stepping.upper()} is the base layout, which no respin script changes, so eco/ is empty."
        if scripts:
            faults.append(f"eco/ of a layout without respin holds {', '.join(scripts)}")
    else:
        respin = (f"The .tcl scripts in eco/ make this layout from {STARTS[arguments.start]}, and the .patch "
                  f"files hold the matching RTL changes.")
        if not any(name.endswith(".tcl") for name in scripts) or not any(name.endswith(".patch") for name in scripts):
            faults.append("eco/ lacks a respin script (.tcl) or an RTL patch (.patch)")
        if sorted(os.path.basename(path) for path in arguments.respin) != scripts:
            faults.append("eco/ does not hold exactly the respin scripts")
    for name in scripts:
        path = os.path.join(eco, name)
        files.append({"file": f"eco/{name}", "bytes": os.path.getsize(path), "sha256": checksum(path),
                      "view": "respin script"})

    # constraint checks, one for each mode and corner
    checks = []
    for path in arguments.checks:
        with open(path) as stream:
            checks.extend(line.strip() for line in stream if line.strip())
    for mode in MODES:
        for corner in CORNERS:
            if not any(line.startswith(f"{TOP}_{mode}_{corner}.sdc:") for line in checks):
                faults.append(f"no check of {TOP}_{mode}_{corner}.sdc against the project SDC")

    # the run
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        faults.append(f"the revision can't be read: {error}")
        commit, changes = "", []

    if faults:
        for fault in faults:
            print(f"FAIL handoff {folder}: {fault}")
        return 1

    grade = {"grade": f"1.0 GHz, configuration yelm_rpe_{arguments.stepping}, clk at 1.000 ns"} if arguments.grade else {}
    manifest = {
        "design": TOP,
        "stepping": GRADE_STEPPINGS.get(arguments.stepping, "B0") if arguments.grade else arguments.stepping.upper(),
        **grade,
        "run": {
            "commit": commit,
            "date": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
            "clean": not changes,
            "changes": changes,
        },
        "layout": {"folder": arguments.layout, "sha256": layout_sums},
        "respin": respin,
        "constraint_checks": checks,
        "files": files,
    }
    with open(arguments.out, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    state = "clean" if not changes else f"{len(changes)} changed paths"
    print(f"manifest: {arguments.out}, {len(files)} files, commit {commit[:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
