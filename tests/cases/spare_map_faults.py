#!/usr/bin/env python3
"""Copies of a final netlist with one fault each: a spare flop's SI cut off its chain, and a spare cell removed."""
import os
import re
import sys

source, folder, flop, cell = sys.argv[1:5]
text = open(source).read()
os.makedirs(folder, exist_ok=True)

# the flop's SI goes onto its own cluster's tie net
cluster = re.fullmatch(r"(spare_\d+)_flop", flop)
instance = re.search(rf"^\s*SDFH\w+\s+{flop}\s*\((.*?)\);", text, re.S | re.M)
if not cluster or not instance:
    sys.exit(f"spare_map_faults: no spare flop {flop} in {source}")
pins, count = re.subn(r"\.SI\([^()]*\)", f".SI({cluster.group(1)}_low)", instance.group(1))
if count != 1:
    sys.exit(f"spare_map_faults: {flop} has no SI pin")
open(os.path.join(folder, "scan_cut.v"), "w").write(text[:instance.start(1)] + pins + text[instance.end(1):])

removed, count = re.subn(rf"^\s*\w+\s+{cell}\s*\(.*?\);\n", "", text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit(f"spare_map_faults: no spare cell {cell} in {source}")
open(os.path.join(folder, "missing_cell.v"), "w").write(removed)
