#!/usr/bin/env python3
# ============================================================================
# add_topmetal2.py : deliberate test bug, TopMetal2 rectangle in a GDS
# ============================================================================

import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cells()[0]

# 10 x 40 um at the lower left corner of the block
layer = layout.layer(134, 0)
box = top.bbox()
top.shapes(layer).insert(db.Box(box.left, box.bottom, box.left + int(10 / layout.dbu), box.bottom + int(40 / layout.dbu)))

layout.write(path)
print(f"added a TopMetal2 rectangle to {top.name} in {path}")
