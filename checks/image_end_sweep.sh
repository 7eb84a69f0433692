#!/usr/bin/env bash
# ============================================================================
# image_end_sweep.sh : latency behind every way a drained image can end
# ============================================================================
#
# The bench's test=frames sends two image ends that no counter of the window
# stage foresees (a one-beat window and a last line cut short by pix_eol).
# This check widens that to a sweep and runs it at LANES = 4 and 2: windows
# of 1 to 6 beats by 1 to 3 lines, the last line cut by pix_eol at each of
# its beats (the last beat being the full width), drained, with a one-beat
# drained image following after 0 or 1 idle cycles, once with the cut image
# armed first and once queued behind a one-beat image without drain. The
# bench's own scoreboard checks every sum and both latency limits of every
# drained image.
#
# The sweep is inserted into a copy of the bench, ahead of the end of
# test=frames, and only that test is run. The check fails when the insertion
# point is missing, when a build fails, or when the frames run does not end
# in BENCH PASS at either LANES value.
#
# Usage: bash checks/image_end_sweep.sh [PATCH]
#   PATCH  a patch applied to the RTL copy first (checks/faults/*.patch),
#          to see the check fail on a faulty design
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECK_OUT:-$root/build/checks}/image_end_sweep
patch=${1:-}
cd "$root"

rm -rf "$out"
mkdir -p "$out/tb" "$out/tests"
cp -r rtl "$out/"
cp -r tests/cases "$out/tests/"
cp tb/run_bench.sh "$out/tb/"

if [[ -n $patch ]]; then
  patch -s -d "$out" -p1 < "$patch"
  echo "RTL copy patched with $patch"
fi

# Only test=frames, with the bench's seed for it
python3 - "$out" <<'EOF'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["bench"]["plusargs"] = [p for p in design["bench"]["plusargs"] if p.startswith("+test=frames ")]
if len(design["bench"]["plusargs"]) != 1:
    sys.exit("test=frames not found in design.json")
json.dump(design, open(f"{out}/design.json", "w"), indent=2)

bench = open("tb/chert_roi_tb.sv").read()
anchor = '    check_status("frames end");\n'
if bench.count(anchor) != 1:
    sys.exit("insertion point of the sweep not found in tb/chert_roi_tb.sv")
sweep = '''
    // Sweep of image ends (checks/image_end_sweep.sh)
    ensure_tables(1, 6, 4, 3);
    ensure_tables(7, 1, 9, 1);
    ensure_tables(2, 1, 5, 1);
    for (int w = 1; w <= 6; w++)
      for (int h = 1; h <= 3; h++)
        for (int cut = 0; cut < w; cut++)
          for (int gap = 0; gap < 2; gap++)
            for (int behind = 0; behind < 2; behind++) begin
              if (behind == 1) begin
                set_window(2, 1, 5, 1);
                arm(0, 1'b0);
              end
              set_window(1, w, 4, h);
              arm(2, 1'b1);
              if (behind == 1)
                push_beat({$urandom, $urandom}, 1'b1, 1'b1, 0);
              else begin
                set_window(7, 1, 9, 1);
                arm(3, 1'b1);
              end
              for (int line = 0; line < h - 1; line++)
                for (int k = 0; k < w; k++)
                  push_beat({$urandom, $urandom}, line == 0 && k == 0, k == w - 1, 0);
              for (int k = 0; k <= cut; k++)
                push_beat({$urandom, $urandom}, h == 1 && k == 0, k == cut, 0);
              if (behind == 1) begin
                wait_queue_free();
                set_window(7, 1, 9, 1);
                arm(3, 1'b1);
              end
              push_beat({$urandom, $urandom}, 1'b1, 1'b1, gap);
              settle();
              reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
            end
    drain_slot(0);
    $display("SWEEP images %0d", 6 * 7 / 2 * 3 * 2 * 2);
'''
open(f"{out}/tb/chert_roi_tb.sv", "w").write(bench.replace(anchor, sweep + anchor))
EOF

status=0
for lanes in 4 2; do
  bash "$out/tb/run_bench.sh" "$lanes" | tee "$out/lanes$lanes.txt" || status=1
  log=$out/build/bench_lanes$lanes/run0.log
  if ! grep -q "^SWEEP images" "$log"; then
    echo "lanes $lanes: the sweep did not run to its end"
    status=1
  fi
  misses=$(grep -c "MISMATCH" "$log" || true)
  echo "lanes $lanes: $misses mismatches ($log)"
  grep -m 4 "MISMATCH" "$log" || true
done

if [[ $status == 0 ]]; then
  echo "IMAGE END SWEEP PASS"
else
  echo "IMAGE END SWEEP FAIL"
fi
exit $status
