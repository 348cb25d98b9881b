#!/usr/bin/env python3
"""Copy a GDS with one fault: a metal shape added to the top cell, on M1 unless another layer is given."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layer, datatype = (int(number) for number in (sys.argv[3] if len(sys.argv) > 3 else "19/0").split("/"))
layout = db.Layout()
layout.read(source)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"extra_metal_shape: {source} has {len(top)} top cells")
box = db.DBox(100.0, 50.0, 100.018, 50.5)
top[0].shapes(layout.layer(layer, datatype)).insert(box)
layout.write(target)
print(f"extra_metal_shape: {layer}/{datatype} box {box} added to {top[0].name}")
