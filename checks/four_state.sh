#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus check for unknown control outputs after reset
# ============================================================================

set -u

out=${CHECK_OUT:-build/checks}/four_state
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# RTL, in the order of design.json
design=${DESIGN_JSON:-design.json}
[ -f "$design" ] || fail "missing $design"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#sources[@]} -gt 0 ] || fail "no RTL files listed in $design"
if [ -n "${RTL_DIR:-}" ]; then
  sources=("${sources[@]/#rtl\//$RTL_DIR/}")
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Kit models
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "missing kit model $file"
done

# Compile
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
  checks/four_state_tb.sv "${sources[@]}" "${models[@]}" > "$out/compile.log" 2>&1
status=$?

# The kit's cell file draws 'sorry' notes on its specify blocks, which Icarus skips.
grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | grep -v "^\s*$" > "$out/compile_findings.log"

if [ $status -ne 0 ]; then
  echo "Icarus cannot compile the RTL (iverilog exit $status). Its messages:"
  grep -E "error|syntax|sorry" "$out/compile_findings.log" \
    | sed -E 's/^[[:space:]]+//' | sort | uniq -c | sort -k2 | head -40
  fail "RTL does not compile in Icarus, see $out/compile.log"
fi

# Simulate
timeout 600 vvp -n "$out/four_state.vvp" +seed="$seed" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -ne 0 ] && fail "vvp exit $status, see $out/run.log"
grep -q "^FOUR_STATE END" "$out/run.log" || fail "simulation ended without its summary, see $out/run.log"

# FOUR_STATE value into a variable
figure() {
  local value
  value=$(awk -v key="$1" '$1 == "FOUR_STATE" && $2 == key { print $3 }' "$out/run.log")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "no figure $1 in $out/run.log"
  printf -v "$2" "%s" "$value"
}

figure core_edges      core_edges
figure port_edges      port_edges
figure beats           beats
figure results         results
figure last_results    last_results
figure transfers       transfers
figure refused         refused
figure unanswered      unanswered
figure unknown_samples unknown

# Report
grep "^UNKNOWN" "$out/run.log"
printf "%-28s %s\n" "seed"                   "$seed"
printf "%-28s %s\n" "clk edges checked"      "$core_edges"
printf "%-28s %s\n" "reg_clk edges checked"  "$port_edges"
printf "%-28s %s\n" "pixel beats accepted"   "$beats"
printf "%-28s %s\n" "results taken"          "$results"
printf "%-28s %s\n" "drains completed"       "$last_results"
printf "%-28s %s\n" "transfers answered"     "$transfers"
printf "%-28s %s\n" "transfers refused"      "$refused"
printf "%-28s %s\n" "transfers unanswered"   "$unanswered"
printf "%-28s %s\n" "unknown samples"        "$unknown"

# Verdict
[ "$unknown" -eq 0 ] || fail "$unknown samples of a control output were X or Z after reset"
[ "$core_edges" -gt 5000 ] && [ "$port_edges" -gt 2000 ] || fail "too few clock edges checked"
[ "$results" -gt 0 ] && [ "$last_results" -gt 0 ] || fail "no drain reached the result port, so res_* went unexercised"
[ "$transfers" -gt 100 ] || fail "too few register transfers answered"
[ "$unanswered" -eq 0 ] || fail "$unanswered register transfers got no answer within 64 cycles"

echo "PASS four_state: no X or Z on pix_ready, res_valid, res_last, reg_ack, reg_err"
