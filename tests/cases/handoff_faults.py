#!/usr/bin/env python3
"""Copy a hand-off folder with four faults; views and respin scripts left as they are are linked, not copied."""
import os
import re
import shutil
import sys

TOP = "yelm_rpe"

source, target = sys.argv[1:3]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(os.path.join(target, "eco"))
eco = os.path.join(source, "eco")
for name in os.listdir(eco) if os.path.isdir(eco) else []:
    os.symlink(os.path.abspath(os.path.join(eco, name)), os.path.join(target, "eco", name))
for name in os.listdir(source):
    path = os.path.abspath(os.path.join(source, name))
    if name in ("eco", "manifest.json"):
        continue
    if name.endswith((".sdc", ".lef")):
        shutil.copy(path, os.path.join(target, name))
    else:
        os.symlink(path, os.path.join(target, name))

# one input budget 5 ps tighter at func SS
path = os.path.join(target, f"{TOP}_func_ss.sdc")
text = open(path).read()
found = re.search(r"^set_input_delay ([1-9][0-9.]*) (.* -max .*)$", text, re.M)
if not found:
    sys.exit(f"handoff_faults: no input budget in {path}")
tightened = f"set_input_delay {float(found.group(1)) - 5:.4f} {found.group(2)}"
open(path, "w").write(text[:found.start()] + tightened + text[found.end():])

# func TT reads the sign-off helper
path = os.path.join(target, f"{TOP}_func_tt.sdc")
text = open(path).read()
open(path, "w").write("source /opt/signoff/sdc.tcl\n" + text)

# no VSS pin in the abstract
path = os.path.join(target, f"{TOP}.lef")
text, count = re.subn(r"^  PIN VSS\n.*?^  END VSS\n", "", open(path).read(), flags=re.M | re.S)
if count != 1:
    sys.exit(f"handoff_faults: no VSS pin in {path}")
open(path, "w").write(text)

# no shift TT timing model
os.remove(os.path.join(target, f"{TOP}_shift_tt.lib"))
