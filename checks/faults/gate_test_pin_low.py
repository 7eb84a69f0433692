#!/usr/bin/env python3
# ============================================================================
# gate_test_pin_low.py : deliberate test bug, one clock gate ignores scan_en
# ============================================================================

import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import gated_flops
import netlist as netlist_reader

path = sys.argv[1]
liberty = sys.argv[2:]

# Gate in front of the most flops
cells = netlist_reader.read_liberty(liberty)
design = netlist_reader.read_verilog(path, "chert_roi")
connectivity = netlist_reader.Connectivity(design, cells)
loads = collections.Counter()
for instance in design.instances.values():
    cell = cells.get(instance.cell)
    if cell and cell.sequential and not cell.clock_gate:
        source, trace = gated_flops.clock_source(connectivity, connectivity.net_of(instance, cell.clock_pins[0]))
        if source == "gate":
            loads[trace[-1]] += 1
gate, count = loads.most_common(1)[0]

# Its test enable is tied low, so in shift it follows its functional enable.
with open(path) as handle:
    text = handle.read()
name = re.escape(gate) if re.match(r"^[A-Za-z_][\w$]*$", gate) else re.escape("\\" + gate + " ")
match = re.search(r"\b(sg13g2_\w*lgcp_1)\s+" + name + r"\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit(f"cannot find gate {gate} in {path}")
body = re.sub(r"\.SCE\s*\((.*?)\)(\s*(,|$))", r".SCE(1'b0)\2", match.group(2), count=1, flags=re.S)
text = text[:match.start(2)] + body + text[match.end(2):]

with open(path, "w") as handle:
    handle.write(text)
print(f"tied the test enable of {gate} ({count} flops) low in {path}")
