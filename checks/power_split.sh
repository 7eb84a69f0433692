#!/usr/bin/env bash
# ============================================================================
# power_split.sh : power split and clock tree report of a build
# ============================================================================

set -u

build=${SPLIT_BUILD:-build/chert_roi}
activity=${CHECK_OUT:-build/checks}/idle_power
work=${CHECK_OUT:-build/checks}/power_split
report=$build/power_split.txt

fail() {
  echo "FAIL power_split: $*"
  exit 1
}

rm -f "$report"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/latency_*.txt
for file in "$build/6_final.odb" "$build/6_final_typ.spef" "$build/6_final_slow.spef" "$build/6_final_fast.spef" \
            "$activity/load.vcd" "$activity/workload.log"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q "^BENCH PASS" "$activity/workload.log" || fail "the workload run in $activity/workload.log did not pass"
command -v openroad > /dev/null || fail "openroad not found"

# Latencies one corner per session, then the power at the typical corner
for step in slow fast power; do
  if [ $step = power ]; then
    mode=power
    log=$work/power.log
  else
    mode=latency
    log=$work/latency_$step.log
  fi
  SPLIT_BUILD=$build SPLIT_ACTIVITY=$activity SPLIT_WORK=$work SPLIT_OUT=$report SPLIT_STEP=$mode SPLIT_CORNER=$step \
    timeout 1800 openroad -exit -no_init -threads 4 checks/power_split.tcl > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^(PASS|FAIL) power_split" "$log" | tail -1)
  [ -n "$verdict" ] || fail "step $step ended without a verdict (status $status), see $log"
  if [ $mode = power ] && [ -f "$report" ]; then
    cat "$report"
  else
    echo "$verdict"
  fi
  [ $status -eq 0 ] || exit 1
done
