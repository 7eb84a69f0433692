#!/usr/bin/env python3
# ============================================================================
# unmask_memory_enable.py : deliberate test bug, table macro enabled by scan_en
# ============================================================================

import re
import sys

path = sys.argv[1]

with open(path) as handle:
    text = handle.read()

# A_MEN of the first table macro follows scan_en, as an unmasked enable would
match = re.search(r"\bRM_IHPSG13_1P_1024x64_c2_bm_bist\s+(\S+)\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit(f"no table macro in {path}")
body = re.sub(r"\.A_MEN\s*\((.*?)\)(\s*(,|$))", r".A_MEN(scan_en)\2", match.group(2), count=1, flags=re.S)
text = text[:match.start(2)] + body + text[match.end(2):]

with open(path, "w") as handle:
    handle.write(text)
print(f"A_MEN of {match.group(1)} now driven by scan_en in {path}")
