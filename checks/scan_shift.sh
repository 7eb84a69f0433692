#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain of a netlist
# ============================================================================

set -u

netlist=${NETLIST:-build/chert_roi/6_final.v}
out=${CHECK_OUT:-build/checks}/scan_shift
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
[ -f "$netlist" ] || fail "missing $netlist"
command -v iverilog > /dev/null || fail "iverilog not found"

# ============================================================================
# Chains traced in the netlist
# ============================================================================

python3 checks/scan_chains.py "$netlist" --out "$out" \
  --liberty "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib" \
  --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
  || fail "chain trace failed"

# ============================================================================
# Cell models
# ============================================================================

# Flop and latch outputs get 100 ps. The kit's models switch in zero time,
# so behind a clock tree of buffers a flop could take its neighbour's new bit.
python3 - "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$out/sg13g2_stdcell_q_delay.v" <<'EOF' || fail "cannot write delayed cell models"
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\bbuf\s*\((Q|Q_N),", r"buf #(0.1) (\1,", text)
if count < 20:
    sys.exit(f"only {count} flop outputs found in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
EOF

models=(
  "$out/sg13g2_stdcell_q_delay.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "missing model $file"
done

# ============================================================================
# Simulation
# ============================================================================

iverilog -g2012 -DFUNCTIONAL -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  checks/scan_shift_tb.sv "$netlist" "${models[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v "ifnone" "$out/compile.log" | head -20; fail "Icarus cannot compile the netlist, see $out/compile.log"; }

timeout 900 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 900 s"
[ $status -ne 0 ] && fail "vvp exit $status, see $out/run.log"
grep -q "^SCAN END" "$out/run.log" || fail "simulation ended without its summary, see $out/run.log"

# ============================================================================
# Verdict
# ============================================================================

grep "^SCAN enable .* while" "$out/run.log"

python3 - "$out/chains.txt" "$out/run.log" "${STITCH_REPORT:-build/chert_roi/3_2_stitch.rpt}" <<'EOF'
import os, re, sys

traced = {}
clocks = {}
for line in open(sys.argv[1]):
    port, output, length, clock = line.split()
    match = re.match(r"^scan_in\[(\d+)\]$", port)
    if match:
        traced[int(match.group(1))] = (output, int(length), clock)
    clocks[clock] = clocks.get(clock, 0) + 1

measured = {}
enable_errors = None
for line in open(sys.argv[2]):
    match = re.match(r"^SCAN chain (\d+) length (-?\d+) errors (\d+)", line)
    if match:
        measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    match = re.match(r"^SCAN enable_errors (\d+)", line)
    if match:
        enable_errors = int(match.group(1))

# Lengths that the stitching step reported, for comparison
reported = {}
if os.path.isfile(sys.argv[3]):
    for line in open(sys.argv[3]):
        match = re.match(r"^chain (\d+)\s+\S+\s+(\d+) flops", line)
        if match:
            reported[int(match.group(1))] = int(match.group(2))

problems = []
print(f"{'chain':<7} {'scan_out':<12} {'clock':<9} {'stitched':>9} {'traced':>7} {'shifted':>8} {'errors':>7}")
for chain in range(8):
    output, length, clock = traced.get(chain, ("none", 0, "none"))
    shifted, errors = measured.get(chain, (-1, -1))
    stitched = reported.get(chain, "-")
    print(f"{chain:<7} {output:<12} {clock:<9} {stitched:>9} {length:>7} {shifted:>8} {errors:>7}")
    if reported and stitched != length:
        problems.append(f"chain {chain} traced {length} flops, stitched {stitched}")
    if output != f"scan_out[{chain}]":
        problems.append(f"chain {chain} ends at {output}")
    if shifted != length:
        problems.append(f"chain {chain} shifted {shifted} bits, traced {length}")
    if errors != 0:
        problems.append(f"chain {chain} returned {errors} wrong bits")

if not reported:
    print(f"note: no stitching report at {sys.argv[3]}, lengths taken from the trace alone")
chains = sum(clocks.values())
print(f"chains traced        {chains} ({', '.join(f'{count} on {clock}' for clock, count in sorted(clocks.items()))})")
print(f"memory enable errors {enable_errors}")
if chains != 8:
    problems.append(f"{chains} chains, expected 8")
if clocks != {"clk": 7, "reg_clk": 1}:
    problems.append("chains are not seven on clk and one on reg_clk")
if enable_errors is None:
    problems.append("no memory enable summary")
elif enable_errors:
    problems.append(f"{enable_errors} memory enable samples not low while scan_en was high")

if problems:
    print("FAIL scan_shift: " + "; ".join(problems))
    sys.exit(1)
print("PASS scan_shift: eight chains return their patterns, no memory enable while shifting")
EOF
