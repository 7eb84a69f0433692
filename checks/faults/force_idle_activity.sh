#!/usr/bin/env bash
# ============================================================================
# force_idle_activity.sh : deliberate test bug, full-load activity as idle
# ============================================================================

set -e

# The idle window gets the load window's activity. Its stamp still matches,
# so the power check reads the file as it is.
make idle-power-activity
cp build/checks/idle_power/load.vcd build/checks/idle_power/idle.vcd
echo "idle activity replaced by load activity in build/checks/idle_power/idle.vcd"
