#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains of a netlist, and shift bench includes
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
MEMORY_ENABLES = ("A_MEN", "B_MEN")

def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


def escaped(name):
    """A Verilog identifier for a netlist name."""
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def through_buffers(connectivity, net):
    """Driver of a net past buffers and inverters, with the inversion count."""
    inversions = 0
    for _ in range(64):
        if net is None or net in connectivity.netlist.constants:
            return None, None, inversions
        driver = connectivity.driver.get(net)
        if driver is None:
            return None, None, inversions
        instance, pin = driver
        if instance is None:
            return None, pin, inversions
        cell = connectivity.cells[instance.cell]
        buffer_input = cell.buffer_input()
        if buffer_input is None:
            return instance, pin, inversions
        if cell.functions.get(cell.outputs()[0], "").strip().startswith("!"):
            inversions += 1
        net = connectivity.net_of(instance, buffer_input)
    return None, None, inversions


def clock_port(connectivity, net):
    """Clock port of a clock pin, through buffers and clock gates."""
    for _ in range(64):
        instance, pin, _ = through_buffers(connectivity, net)
        if instance is None:
            return pin or "none"
        if instance.cell not in GATE_CELLS:
            return instance.cell
        net = connectivity.net_of(instance, "CLK")
    return "none"


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="chert_roi")
    parser.add_argument("--out", required=True, help="folder for chains.txt and the bench includes")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        cells = netlist_reader.read_liberty(arguments.liberty)
        design = netlist_reader.read_verilog(arguments.netlist, arguments.top)
    except netlist_reader.NetlistError as error:
        fail(str(error))
    connectivity = netlist_reader.Connectivity(design, cells)
    os.makedirs(arguments.out, exist_ok=True)

    # ========================================================================
    # Chains
    # ========================================================================

    scan_flops = [instance for instance in design.instances.values()
                  if instance.cell in cells and {"SCD", "SCE"} <= set(cells[instance.cell].pins)]
    if not scan_flops:
        fail(f"no scan flops in {arguments.netlist}")

    successors = {}
    heads = []
    from_logic = []
    inverted = 0
    for flop in scan_flops:
        source, pin, inversions = through_buffers(connectivity, connectivity.net_of(flop, "SCD"))
        inverted += inversions
        if source is None and pin is not None:
            heads.append((pin, flop))
        elif source is not None and "SCD" in cells[source.cell].pins:
            successors.setdefault(source.name, []).append(flop)
        else:
            from_logic.append(flop.name)

    # Output ports fed by a flop
    tails = {}
    for port, direction in design.ports.items():
        if direction != "output":
            continue
        bits = [port] if port not in design.widths else netlist_reader.Parser([], design).bits_of(port)
        for bit in bits:
            source, _, _ = through_buffers(connectivity, design.root(bit))
            if source is not None:
                tails.setdefault(source.name, []).append(bit)

    chains = []
    members = 0
    forks = 0
    for port, flop in sorted(heads):
        length = 0
        clocks = set()
        seen = set()
        while flop.name not in seen:
            seen.add(flop.name)
            length += 1
            clocks.add(clock_port(connectivity, connectivity.net_of(flop, "CLK")))
            following = successors.get(flop.name, [])
            forks += len(following) > 1
            if not following:
                break
            flop = following[0]
        members += length
        outputs = [bit for bit in tails.get(flop.name, []) if bit.startswith("scan_out")]
        chains.append((port, outputs[0] if outputs else "none", length, "+".join(sorted(clocks))))

    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for port, output, length, clock in chains:
            handle.write(f"{port} {output} {length} {clock}\n")

    print(f"{'netlist':<18} {arguments.netlist}")
    print(f"{'scan flops':<18} {len(scan_flops)}")
    print(f"{'in chains':<18} {members}")
    print(f"{'fed from logic':<18} {len(from_logic)} {' '.join(from_logic[:5])}")
    print(f"{'forks':<18} {forks}")
    print(f"{'inverters':<18} {inverted}")
    for port, output, length, clock in chains:
        print(f"  {port:<14} -> {output:<14} {length:>6} flops  on {clock}")

    # ========================================================================
    # Bench includes
    # ========================================================================

    # Port map of the netlist onto the bench signals
    connections = []
    for port in design.ports:
        match = re.match(r"^(\w+)(\[(\d+)\])?$", port)
        if not match or match.group(1) not in netlist_reader.BLOCK_PORTS:
            fail(f"netlist port {port} is not a port of the block")
        base = match.group(1)
        connections.append(f"  .{escaped(port)}({base}{match.group(2) or ''})")
    with open(os.path.join(arguments.out, "dut_ports.svh"), "w") as handle:
        handle.write(",\n".join(connections) + "\n")

    # Memory enable monitors
    enables = []
    for instance in sorted(design.instances.values(), key=lambda one: one.name):
        if instance.cell.startswith("RM_IHPSG13"):
            for pin in MEMORY_ENABLES:
                if pin in instance.pins:
                    enables.append((instance.name, pin))
    if len(enables) != 12:
        fail(f"{len(enables)} memory enable pins found, expected 12 (A_MEN of four tables, A_MEN and B_MEN of four accumulators)")
    with open(os.path.join(arguments.out, "memory_enables.svh"), "w") as handle:
        for name, pin in enables:
            reference = f"dut.{escaped(name)}.{pin}"
            handle.write(f"always @({reference}) check_enable({reference}, \"{name} {pin}\");\n")
            handle.write(f"always @(posedge clk) check_enable({reference}, \"{name} {pin}\");\n")

    longest = max((length for _, _, length, _ in chains), default=0)
    with open(os.path.join(arguments.out, "chain_setup.svh"), "w") as handle:
        handle.write(f"localparam int LONGEST = {longest};\n")

    # Verdict of the trace alone
    if from_logic or forks or inverted or members != len(scan_flops):
        fail(f"{len(scan_flops) - members} scan flops outside chains, {len(from_logic)} fed from logic, "
             f"{forks} forks, {inverted} inverters on scan paths")
    print("PASS scan_chains: every scan flop lies on a chain from a port")


if __name__ == "__main__":
    main()
