#!/usr/bin/env python3
"""Copy a placed DEF with one fault: the spare flops of a 40 um square of the south
band moved onto the first of them, which leaves a gap of free rows over 15 um."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
flop = re.compile(r"^(\s*- (spare_\d+_flop) \S+ .*?\+ (?:PLACED|FIRM|FIXED) \( )(\d+) (\d+)( \).*)$", re.M)
inside = [match for match in flop.finditer(text)
          if 60 * units <= int(match.group(3)) < 100 * units and 20 * units <= int(match.group(4)) < 60 * units]
if len(inside) < 2:
    sys.exit("spare_gap: fewer than two spare flops in the square")
x, y = inside[0].group(3), inside[0].group(4)
for match in reversed(inside[1:]):
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(5)}" + text[match.end():]
open(target, "w").write(text)
