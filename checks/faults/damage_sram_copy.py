#!/usr/bin/env python3
# ============================================================================
# damage_sram_copy.py : deliberate test bug, one shared SRAM cell changed
# ============================================================================

import os
import sys

import klayout.db as db

source, folder = sys.argv[1:3]
cell_name = sys.argv[3] if len(sys.argv) > 3 else "RSC_IHPSG13_INVX2"

layout = db.Layout()
layout.read(source)
if not layout.has_cell(cell_name):
    sys.exit(f"{source} has no cell {cell_name}")
cell = layout.cell(cell_name)

# One Metal1 shape moved by one database unit, so the shape counts still agree
metal1 = layout.find_layer(8, 0)
if metal1 is None or cell.shapes(metal1).is_empty():
    sys.exit(f"{cell_name} in {source} has no Metal1 shape")
shape = next(iter(cell.shapes(metal1).each()))
before = str(shape)
shape.transform(db.Trans(1, 0))

os.makedirs(folder, exist_ok=True)
path = os.path.join(folder, os.path.basename(source))
layout.write(path)
print(f"moved {before} of {cell_name} by 1 dbu on Metal1, wrote {path}")
