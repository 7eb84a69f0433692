#!/usr/bin/env python3
# ============================================================================
# rename_lef_pin.py : deliberate test bug, pix_valid renamed in the LEF
# ============================================================================

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

text, count = re.subn(r"^(  (?:PIN|END) )pix_valid$", r"\1pix_valid_n", text, flags=re.M)
if count != 2:
    sys.exit(f"{path} has no pin pix_valid to rename")

with open(path, "w") as handle:
    handle.write(text)
print(f"renamed pix_valid to pix_valid_n in {path}")
