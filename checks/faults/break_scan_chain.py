#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : deliberate test bug, one scan input tied low
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist as netlist_reader

path = sys.argv[1]
liberty = sys.argv[2:]

cells = netlist_reader.read_liberty(liberty)
design = netlist_reader.read_verilog(path, "chert_roi")

# The scan flop that comes last by name, so that the choice is repeatable
flops = sorted(instance.name for instance in design.instances.values()
               if instance.cell in cells and "SCD" in cells[instance.cell].pins)
victim = flops[-1]

with open(path) as handle:
    text = handle.read()
name = re.escape(victim) if re.match(r"^[A-Za-z_][\w$]*$", victim) else re.escape("\\" + victim + " ")
match = re.search(r"\b(sg13g2_sdf\w+)\s+" + name + r"\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit(f"cannot find {victim} in {path}")
body = re.sub(r"\.SCD\s*\((.*?)\)(\s*(,|$))", r".SCD(1'b0)\2", match.group(2), count=1, flags=re.S)
text = text[:match.start(2)] + body + text[match.end(2):]

with open(path, "w") as handle:
    handle.write(text)
print(f"tied the scan input of {victim} low in {path}")
