#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py : deliberate test bug, pix_valid moved 3 um north
# ============================================================================

import os
import re
import sys

# Off the 2.52 um pitch of the west pins, so the moved pin lands on no other
SHIFT_UM = 3.0

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source
with open(source) as handle:
    text = handle.read()

pin = re.search(r"^  PIN pix_valid\n.*?^  END pix_valid\n", text, re.M | re.S)
rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0)) if pin else []
if len(rects) != 1 or float(rects[0][0]) != 0.0:
    sys.exit(f"{source} has no single pix_valid rectangle on the west edge")

x1, y1, x2, y2 = (float(value) for value in rects[0])
moved = pin.group(0).replace(" ".join(rects[0]), f"{x1:g} {y1 + SHIFT_UM:.3f} {x2:g} {y2 + SHIFT_UM:.3f}")
text = text[:pin.start()] + moved + text[pin.end():]

# Replace the file rather than write through it, so that a link into
# another build is never changed
with open(target + ".moved", "w") as handle:
    handle.write(text)
os.replace(target + ".moved", target)
print(f"pix_valid moved from y {(y1 + y2) / 2:.3f} to {(y1 + y2) / 2 + SHIFT_UM:.3f} um in {target}")
