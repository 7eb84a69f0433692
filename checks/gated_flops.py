#!/usr/bin/env python3
# ============================================================================
# gated_flops.py : share of flops clocked through a clock gate
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

TARGET_PCT = 90.0
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
GATE_OUTPUT = "GCLK"
MAX_DEPTH = 64


def fail(message):
    print(f"FAIL gated_flops: {message}")
    sys.exit(1)


def display_name(instance):
    """Instance name, or the Q net for names made up by the tools."""
    name = instance.name
    if re.match(r"^(_\d+_|\$|.*\$auto\$)", name):
        for pin in ("Q", "Q_N"):
            if pin in instance.pins and instance.pins[pin] and not instance.pins[pin][0].startswith("const"):
                return instance.pins[pin][0]
    return name


def name_prefix(name):
    prefix = re.sub(r"\[\d+\]", "", name)
    prefix = re.sub(r"(_reg|\$_\w+_)$", "", prefix)
    return prefix


def clock_source(connectivity, net):
    """Follows a clock net back through buffers and inverters to its source."""
    path = []
    for _ in range(MAX_DEPTH):
        if net is None:
            return "unconnected", path
        if net in connectivity.netlist.constants:
            return "constant", path
        driver = connectivity.driver.get(net)
        if driver is None:
            return "undriven", path
        instance, pin = driver
        if instance is None:
            return f"port {pin}", path
        path.append(instance.name)
        if instance.cell in GATE_CELLS and pin == GATE_OUTPUT:
            return "gate", path
        buffer_input = connectivity.cells[instance.cell].buffer_input()
        if buffer_input is None:
            return f"{instance.cell} {pin}", path
        net = connectivity.net_of(instance, buffer_input)
    return "loop", path


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="chert_roi")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--list", type=int, default=40, help="prefixes of ungated flops to print")
    arguments = parser.parse_args()

    # Inputs
    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        cells = netlist_reader.read_liberty(arguments.liberty)
        design = netlist_reader.read_verilog(arguments.netlist, arguments.top)
    except netlist_reader.NetlistError as error:
        fail(str(error))
    for gate in GATE_CELLS:
        if gate not in cells:
            fail(f"{gate} is not in the Liberty files")

    connectivity = netlist_reader.Connectivity(design, cells)

    # Flops and their clock sources
    flops = 0
    gated = 0
    sources = collections.Counter()
    ungated = collections.Counter()
    for instance in design.instances.values():
        cell = cells.get(instance.cell)
        if cell is None or not cell.sequential or cell.clock_gate:
            continue
        flops += 1
        if not cell.clock_pins:
            fail(f"no clock pin known for {instance.cell}")
        net = connectivity.net_of(instance, cell.clock_pins[0])
        source, _ = clock_source(connectivity, net)
        if source == "gate":
            gated += 1
            continue
        sources[source] += 1
        ungated[name_prefix(display_name(instance))] += 1

    # Report
    if flops == 0:
        fail(f"no flops found in {arguments.netlist}")
    share = 100.0 * gated / flops
    print(f"{'netlist':<22} {arguments.netlist}")
    print(f"{'instances':<22} {len(design.instances)}")
    if connectivity.unknown_cells:
        print(f"{'cells without Liberty':<22} {', '.join(sorted(connectivity.unknown_cells))}")
    print(f"{'flops':<22} {flops}")
    print(f"{'gated flops':<22} {gated}")
    print(f"{'ungated flops':<22} {flops - gated}")
    print(f"{'share':<22} {share:.2f} %")
    print(f"{'target':<22} {arguments.target:.2f} %")
    if sources:
        print("ungated flops by clock source")
        for source, count in sources.most_common():
            print(f"  {count:>6}  {source}")
    if ungated:
        print("ungated flops by name prefix")
        for prefix, count in ungated.most_common(arguments.list):
            print(f"  {count:>6}  {prefix}")
        if len(ungated) > arguments.list:
            rest = sum(count for _, count in ungated.most_common()[arguments.list:])
            print(f"  {rest:>6}  ({len(ungated) - arguments.list} more prefixes)")

    # Verdict
    if share < arguments.target:
        fail(f"{share:.2f}% of flops behind a clock gate, target {arguments.target:.2f}%")
    print(f"PASS gated_flops: {share:.2f}% of flops behind a clock gate (target {arguments.target:.2f}%)")


if __name__ == "__main__":
    main()
