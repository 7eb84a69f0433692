#!/usr/bin/env python3
# ============================================================================
# bypass_clock_gate.py : deliberate test bug, busiest gate wired to clock port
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

# Clock port at the root of its branch
net = connectivity.net_of(design.instances[gate], "CLK")
while True:
    source, trace = gated_flops.clock_source(connectivity, net)
    if source != "gate":
        break
    net = connectivity.net_of(design.instances[trace[-1]], "CLK")
if not source.startswith("port "):
    sys.exit(f"clock of {gate} comes from {source}, not a port")
port = source.split()[1]

# Its output pin is left open and its old output net is driven by the clock port.
with open(path) as handle:
    text = handle.read()
escaped = re.escape(gate) if re.match(r"^[A-Za-z_][\w$]*$", gate) else re.escape("\\" + gate + " ")
match = re.search(r"\b(sg13g2_\w*lgcp_1)\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit(f"cannot find gate {gate} in {path}")
body = match.group(2)
output = re.search(r"\.GCLK\s*\(\s*(.*?)\s*\)\s*(,|$)", body, re.S).group(1)
new_body = re.sub(r"\.GCLK\s*\(\s*.*?\s*\)(\s*(,|$))", r".GCLK()\1", body, count=1, flags=re.S)
text = text[:match.start(2)] + new_body + text[match.end(2):]
end = text.rindex("endmodule")
text = text[:end] + f"  assign {output} = {port} ;\n" + text[end:]

with open(path, "w") as handle:
    handle.write(text)
print(f"bypassed clock gate {gate} ({count} flops) in {path}")
