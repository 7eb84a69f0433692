#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build and run the testbench at one LANES value
# ============================================================================

set -euo pipefail

lanes=${1:-}
if [[ $lanes != 2 && $lanes != 4 ]]; then
  echo "usage: tb/run_bench.sh LANES   (LANES is 2 or 4)" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench_lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

# ----------------------------------------------------------------------------
# RTL copy with LANES set
# ----------------------------------------------------------------------------

rm -rf "$build"
mkdir -p "$build/rtl"
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

rtl_files=()
for file in "${design_files[@]}"; do
  cp "$file" "$build/rtl/"
  rtl_files+=("$build/rtl/$(basename "$file")")
done

package=$build/rtl/chert_roi_pkg.sv
sed -i -E "s/(localparam int LANES +=) *[0-9]+;/\1 $lanes;/" "$package"
if ! grep -Eq "localparam int LANES += $lanes;" "$package"; then
  echo "LANES not found in $package" >&2
  exit 1
fi

# Verilator drops the specify block that drives the kit model's delayed
# inputs, so the clock gate is simulated from this functional model instead.
cat > "$build/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --build-jobs 4 --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module chert_roi_tb -CFLAGS -O1 --output-split-cfuncs 1000 \
  --Mdir "$build/obj" -o bench \
  "${rtl_files[@]}" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$build/sg13g2_slgcp_1.sv" \
  "${bench_files[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 "%Error" "$build/build.log" >&2 || true
    echo "build failed, see $build/build.log" >&2
    exit 1
  }

# ----------------------------------------------------------------------------
# Runs, four at a time
# ----------------------------------------------------------------------------

run_one() {
  local index=$1
  local log=$build/run$index.log
  local args
  read -r -a args <<< "${runs[$index]}"
  "$build/obj/bench" +verilator+seed+1 "${args[@]}" +period_ns=9.433 > "$log" 2>&1 || true
}

for index in "${!runs[@]}"; do
  run_one "$index" &
  if (( (index + 1) % 4 == 0 )); then
    wait
  fi
done
wait

# A run passes when its last line before Verilator's own report is BENCH PASS
# and nothing reports an error.
failed=0
total=0
for index in "${!runs[@]}"; do
  log=$build/run$index.log
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1 || true)
  seconds=$(sed -n -E 's/^- Verilator: cpu ([0-9.]+) s.*/\1/p' "$log")
  total=$(python3 -c "print(round($total + ${seconds:-0}, 3))")
  if [[ $last == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-4s  %-28s  %6s s  %s\n' "$verdict" "${runs[$index]}" "${seconds:-?}" "$log"
done
printf 'lanes %s: %s s of simulation in all\n' "$lanes" "$total"
exit $failed
