#!/usr/bin/env python3
"""Copy a hand-off folder with abstract or timing model faults; the other views are linked."""
import argparse
import os
import re
import shutil
import sys

TOP = "yelm_rpe"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--move", metavar="PIN", help="signal pin moved by one routing track of its layer")
parser.add_argument("--tech-lef", help="technology LEF with the routing pitches")
parser.add_argument("--drop", metavar="PIN", help="signal pin left out of the abstract")
parser.add_argument("--flip", metavar="PIN", help="pin whose direction is turned in one timing model")
parser.add_argument("--scene", default="func_tt", help="timing model with the turned pin")
arguments = parser.parse_args()

shutil.rmtree(arguments.target, ignore_errors=True)
os.makedirs(arguments.target)
flipped = f"{TOP}_{arguments.scene}.lib" if arguments.flip else None
for name in sorted(os.listdir(arguments.source)):
    path = os.path.abspath(os.path.join(arguments.source, name))
    if name == f"{TOP}.lef" or name == flipped:
        shutil.copy(path, os.path.join(arguments.target, name))
    elif name.endswith(".lib"):
        os.symlink(path, os.path.join(arguments.target, name))

lef_path = os.path.join(arguments.target, f"{TOP}.lef")
abstract = open(lef_path).read()


def pin_block(name):
    found = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", abstract, re.M | re.S)
    if not found or "USE SIGNAL ;" not in found.group():
        sys.exit(f"dropin_faults: no signal pin {name} in {lef_path}")
    return found


# one pin a track away
if arguments.move:
    found = pin_block(arguments.move)
    layers = set(re.findall(r"LAYER (\S+) ;", found.group()))
    if len(layers) != 1:
        sys.exit(f"dropin_faults: pin {arguments.move} is on {len(layers)} layers, one expected")
    layer = layers.pop()
    technology = open(arguments.tech_lef).read()
    rule = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}\n", technology, re.M | re.S)
    direction = re.search(r"^\s*DIRECTION (\w+) ;", rule.group(1), re.M) if rule else None
    pitch = re.search(r"^\s*PITCH ([0-9.]+)", rule.group(1), re.M) if rule else None
    if not (direction and pitch):
        sys.exit(f"dropin_faults: no direction or pitch of {layer} in {arguments.tech_lef}")

    # tracks of a horizontal layer are a pitch apart in y
    step = float(pitch.group(1))
    axis = 1 if direction.group(1) == "HORIZONTAL" else 0

    def shift(rect):
        values = [float(value) for value in rect.group(1).split()]
        for index in range(axis, 4, 2):
            values[index] = round(values[index] + step, 6)
        return "RECT  " + " ".join(f"{value:g}" for value in values) + " ;"

    moved = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", shift, found.group())
    abstract = abstract[:found.start()] + moved + abstract[found.end():]
    print(f"dropin_faults: moved pin {arguments.move} by {step:g} um in {'xy'[axis]}, "
          f"one {layer} track ({direction.group(1).lower()} layer)")

# one pin left out
if arguments.drop:
    found = pin_block(arguments.drop)
    abstract = abstract[:found.start()] + abstract[found.end():]
    print(f"dropin_faults: dropped pin {arguments.drop}")
open(lef_path, "w").write(abstract)

# one pin turned round in a timing model
if arguments.flip:
    lib_path = os.path.join(arguments.target, flipped)
    model = open(lib_path).read()
    found = re.search(rf'pin\("{re.escape(arguments.flip)}"\) {{\s*direction : (input|output);', model)
    if not found:
        sys.exit(f"dropin_faults: no input or output pin {arguments.flip} in {lib_path}")
    turned = "output" if found.group(1) == "input" else "input"
    model = model[:found.start(1)] + turned + model[found.end(1):]
    open(lib_path, "w").write(model)
    print(f"dropin_faults: pin {arguments.flip} turned from {found.group(1)} to {turned} in {flipped}")
