#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : activity windows of the final netlist, then power
# ============================================================================

set -u

netlist=${NETLIST:-build/chert_roi/6_final.v}
database=${POWER_ODB:-build/chert_roi/6_final.odb}
parasitics=${POWER_SPEF:-build/chert_roi/6_final_typ.spef}
out=${CHECK_OUT:-build/checks}/idle_power
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
typical_lib=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
threads=${POWER_THREADS:-4}

fail() {
  echo "FAIL idle_power: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
for file in "$netlist" "$database" "$typical_lib" design.json tb/chert_roi_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "verilator not found"
command -v openroad > /dev/null || fail "openroad not found"

# ============================================================================
# Netlist simulation model
# ============================================================================

# Built again when the hash of its sources differs from its stamp. File
# dates are not used, because a checkout and its build may be copied.
model_sources=("$netlist" rtl/chert_roi_pkg.sv tb/chert_roi_tb.sv checks/power_dump.sv checks/power_clock_gates.v checks/netlist_wrapper.py)
model_hash=$(cat "${model_sources[@]}" | sha256sum | cut -c1-16)

if [ ! -x "$out/obj/power_sim" ] || [ "$(cat "$out/model.stamp" 2>/dev/null)" != "$model_hash" ]; then
  rm -f "$out/model.stamp" "$out/activity.stamp"

  python3 checks/netlist_wrapper.py "$netlist" --out "$out" || fail "cannot wrap $netlist"

  # Cell models from the Liberty, clock gates from checks/
  yosys -q -p "read_liberty -ignore_miss_func $typical_lib; write_verilog -noattr $out/cell_models.v" \
    > "$out/cell_models.log" 2>&1 || fail "Yosys cannot model the cells, see $out/cell_models.log"

  # Auto-named nets start with an underscore and are only traced with
  # --trace-underscore. The split options keep g++ from stalling on one
  # function per netlist.
  rm -rf "$out/obj"
  verilator --binary --timing --trace --trace-underscore -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --top power_dump -j "$threads" \
    --output-split 3000 --output-split-cfuncs 300 --output-split-ctrace 300 -CFLAGS -O1 \
    --Mdir "$out/obj" -o power_sim \
    rtl/chert_roi_pkg.sv tb/chert_roi_tb.sv checks/power_dump.sv \
    "$out/chert_roi_wrapper.v" "$out/chert_roi_netlist.v" "$out/cell_models.v" checks/power_clock_gates.v \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/verilator.log" 2>&1 || fail "Verilator build failed, see $out/verilator.log"
  echo "$model_hash" > "$out/model.stamp"
fi

# ============================================================================
# Workload run and its windows
# ============================================================================

read -r -a plusargs < <(python3 -c '
import json, sys
runs = [run for run in json.load(open("design.json"))["bench"]["plusargs"] if "test=workload" in run]
print(runs[0] if runs else "")')
[ ${#plusargs[@]} -gt 0 ] || fail "no workload run in design.json"

activity_hash=$(echo "$model_hash ${plusargs[*]}" | sha256sum | cut -c1-16)
reuse=0
if [ "$(cat "$out/activity.stamp" 2>/dev/null)" = "$activity_hash" ] && [ -f "$out/workload.log" ]; then
  reuse=1
fi

if [ $reuse = 0 ]; then
  rm -f "$out/activity.stamp" "$out"/*.vcd
  timeout 600 "$out/obj/power_sim" "${plusargs[@]}" > "$out/workload.log" 2>&1
  [ $? -eq 124 ] && fail "workload run timed out"
fi
bench_result=$(grep -E "^BENCH (PASS|FAIL)" "$out/workload.log" | tail -1)

# FIGURE value into a variable
figure() {
  local value
  value=$(awk -v key="$1" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/workload.log")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "no FIGURE $1 in $out/workload.log"
  printf -v "$2" "%s" "$value"
}

figure load_start_ns       load_start
figure load_end_ns         load_end
figure idle_start_ns       idle_start
figure idle_end_ns         idle_end
figure armed_idle_start_ns armed_start
figure armed_idle_end_ns   armed_end

windows=(load idle armed)
starts=("$load_start" "$idle_start" "$armed_start")
ends=("$load_end" "$idle_end" "$armed_end")

# One run for each window, since Verilator cannot switch its dump off
for index in 0 1 2; do
  name=${windows[$index]}
  start=${starts[$index]}
  end=${ends[$index]}
  [ "$end" -gt "$start" ] || fail "window $name from $start to $end ns is empty"
  if [ $reuse = 0 ] || [ ! -f "$out/$name.vcd" ]; then
    timeout 600 "$out/obj/power_sim" "${plusargs[@]}" +dump_file="$out/$name.vcd" \
      +dump_start_ns="$start" +dump_end_ns="$end" > "$out/$name.log" 2>&1
    grep -q "^POWER_DUMP window" "$out/$name.log" || fail "no dump of window $name, see $out/$name.log"
  fi
done

echo "$activity_hash" > "$out/activity.stamp"

if [ "${ACTIVITY_ONLY:-0}" = 1 ]; then
  echo "activity windows written to $out"
  exit 0
fi

# ============================================================================
# Power
# ============================================================================

POWER_ODB=$database POWER_SPEF=$parasitics POWER_LIBERTY="$typical_lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
POWER_OUT=$out POWER_WINDOWS="load ${starts[0]} ${ends[0]} idle ${starts[1]} ${ends[1]} armed ${starts[2]} ${ends[2]}" \
POWER_BENCH=${bench_result:-none} POWER_NETLIST=$netlist POWER_RUN="workload run ${plusargs[*]}" \
POWER_FIGURES=${POWER_FIGURES:-} \
  openroad -exit -no_init -threads "$threads" checks/idle_power.tcl > "$out/power.log" 2>&1
status=$?
grep -E "^(  |PASS|FAIL|note|window|Power|power figures|no power figures)" "$out/power.log"
grep -qE "^(PASS|FAIL) idle_power" "$out/power.log" || fail "power report did not finish, see $out/power.log"
exit $status
