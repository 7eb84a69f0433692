#!/usr/bin/env bash
# ============================================================================
# force_idle_activity.sh : deliberate test bug, full-load activity as idle
# ============================================================================

set -e

# The idle window gets the load window's activity. Its stamp still matches,
# so the power check reads the file as it is. CONFIG names the configuration
# (chert_roi or chert_roi_compact), and its checks' work folder is CHECK_OUT.
config=${CONFIG:-chert_roi}
out=${CHECK_OUT:-build/checks}
make CONFIG=$config idle-power-activity
cp $out/idle_power/load.vcd $out/idle_power/idle.vcd
echo "idle activity replaced by load activity in $out/idle_power/idle.vcd"
