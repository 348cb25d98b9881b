#!/usr/bin/env python3
"""Copy a B0 DEF and one change's spare list with one fault: 31 spares rewired for that change."""
import re
import sys

source, spare_list, target, target_list = sys.argv[1:5]
names = [line.split()[0] for line in open(spare_list) if line.strip()]
extra = 31 - len(names)
text = open(source).read()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
body = nets.group(1)

# The A1 input of unused OAI22 spares moves from its tie net onto the first listed
# spare's output net, as if the change had used them.
output = re.search(r"^\s*- (\S+)(?=[^;+]*\( " + re.escape(names[0]) + r" Y \))", body, re.M)
if not output:
    sys.exit(f"extra_spares: no output net of {names[0]} in the DEF")
moved = []
for match in re.finditer(r"\( (spare_\d+_oai) A1 \)", body):
    if len(moved) == extra:
        break
    if match.group(1) not in names:
        moved.append(match.group(1))
if len(moved) < extra:
    sys.exit(f"extra_spares: only {len(moved)} OAI22 spares in the DEF")
for name in moved:
    body = body.replace(f"( {name} A1 )", "", 1)
net_start = output.end(1)
body = body[:net_start] + "".join(f" ( {name} A1 )" for name in moved) + body[net_start:]
open(target, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
with open(target_list, "w") as stream:
    for name in names + moved:
        stream.write(f"{name}\n")
