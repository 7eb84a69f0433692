#!/usr/bin/env python3
# ============================================================================
# netlist_wrapper.py : bus-port wrapper around a netlist with split ports
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Wrapper with the block's bus ports")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="chert_roi")
    parser.add_argument("--inner", default="chert_roi_netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = netlist_reader.read_verilog(arguments.netlist, arguments.top)
    except (OSError, netlist_reader.NetlistError) as error:
        print(f"FAIL netlist_wrapper: {error}")
        sys.exit(1)

    # Netlist under its own module name
    with open(arguments.netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"\bmodule\s+" + re.escape(arguments.top) + r"\b", f"module {arguments.inner}", text, count=1)
    if count != 1:
        print(f"FAIL netlist_wrapper: no module {arguments.top} in {arguments.netlist}")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, f"{arguments.inner}.v"), "w") as handle:
        handle.write(text)

    # Wrapper
    connections = []
    for port in design.ports:
        match = re.match(r"^(\w+)(\[(\d+)\])?$", port)
        if not match or match.group(1) not in netlist_reader.BLOCK_PORTS:
            print(f"FAIL netlist_wrapper: netlist port {port} is not a port of the block")
            sys.exit(1)
        connections.append(f"    .{escaped(port)}({match.group(1)}{match.group(2) or ''})")

    lines = [f"module {arguments.top} ("]
    declarations = []
    for name, (direction, width) in netlist_reader.BLOCK_PORTS.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} wire {vector}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append(f"  {arguments.inner} netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(arguments.out, f"{arguments.top}_wrapper.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
