#!/usr/bin/env python3
"""Copy a respin DEF and one change's spare list with one fault: 31 spares rewired for that change."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("spare_list")
parser.add_argument("target")
parser.add_argument("target_list")
parser.add_argument("--join", metavar="NET", help="net that the spares join, for a change that took none")
parser.add_argument("--taken", action="append", default=[], metavar="LIST", help="spares of the other changes")
arguments = parser.parse_args()


def names_in(path):
    return [line.split()[0] for line in open(path) if line.strip()]


names = names_in(arguments.spare_list)
taken = {name for path in arguments.taken for name in names_in(path)}
extra = 31 - len(names)
text = open(arguments.source).read()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
body = nets.group(1)

# The A1 input of unused OAI22 spares moves from its tie net onto the first listed
# spare's output net, or onto the given net, as if the change had used them.
if names:
    output = re.search(r"^\s*- (\S+)(?=[^;+]*\( " + re.escape(names[0]) + r" Y \))", body, re.M)
    if not output:
        sys.exit(f"extra_spares: no output net of {names[0]} in the DEF")
elif arguments.join:
    output = re.search(r"^\s*- (" + re.escape(arguments.join) + r")\s", body, re.M)
    if not output:
        sys.exit(f"extra_spares: no net {arguments.join} in the DEF")
else:
    sys.exit(f"extra_spares: {arguments.spare_list} is empty and no --join net is given")
moved = []
for match in re.finditer(r"\( (spare_\d+_oai) A1 \)", body):
    if len(moved) == extra:
        break
    if match.group(1) not in names and match.group(1) not in taken:
        moved.append(match.group(1))
if len(moved) < extra:
    sys.exit(f"extra_spares: only {len(moved)} free OAI22 spares in the DEF")
for name in moved:
    body = body.replace(f"( {name} A1 )", "", 1)
net_start = output.end(1)
body = body[:net_start] + "".join(f" ( {name} A1 )" for name in moved) + body[net_start:]
open(arguments.target, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
with open(arguments.target_list, "w") as stream:
    for name in names + moved:
        stream.write(f"{name}\n")
