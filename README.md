# Chert-ROI

Chert-ROI is the camera region-of-interest readout engine of a neutral-atom
array controller. It corrects each pixel of a region of up to 64 x 64 pixels
for offset and gain, adds it with a signed weight into the 32-bit sums of the
covering sites of a 16 x 16 atom array, and sends the 256 sums, four per
result, after each image. It is one flat block in IHP SG13G2 at 106 MHz, with
four correction lanes, about 40,600 standard cells at synthesis and eight SRAM
macros. The specification, the interface specification and the design review
are in `doc/`, the run records in `runs/`.

The block is **not signed off** (see the verdict below). The flow runs from
RTL to GDS with `make signoff`: synthesis, floorplan, scan, power grid,
placement, clock tree, global and detailed routing, an ECO stage, fill,
extraction and the GDS stream, then the whole `signoff run` and the
project's own checks.

![Layout of chert_roi](runs/layout.png)

## Targets against measured results

The figures come from run F2: `make signoff SIGNOFF_FLAGS=--record` in a
fresh checkout of commit `384494c`. Its stages up to detailed routing were
copied with their stamps from the build folder of run F1 (a fresh checkout
of `1d7e743` with an empty build folder), since their inputs were the same,
so make skipped them; the ECO, finishing, GDS, sign-off and own-check
stages ran in F2. Timing, power, drop, area and the
deck results are `signoff`'s own (`runs/signoff_f2.txt`,
`runs/signoff.csv`); the gating, scan, four-state, floorplan, TopMetal2 and
idle-power figures come from the own checks that `make signoff` ran on the
same products. Slacks are the worst over both modes; the setup corner is
slow (1.08 V, 125 C), the hold corner fast (1.32 V, -40 C). HEAD (`872479d`)
changes the ECO stage after F2 and has had only a partial sign-off (run E2,
below).

| target                                   | required                          | measured (run F2)                          | state  |
|------------------------------------------|-----------------------------------|--------------------------------------------|--------|
| setup, func and shift, every corner      | 106 MHz (9.433 ns)                | +0.501 ns (func, slow)                     | met    |
| hold, func and shift, every corner       | met                               | +0.029 ns (func, fast)                     | met    |
| clock slew at register pins (typical)    | at most 150 ps                    | 119.6 ps                                   | met    |
| port-register clock skew                 | at most 0.5 ns from the mean      | 0.581 ns, `output_buffer.spare[45]`, 1 of 289 | **missed** |
| starting utilization                     | 53%                               | 52.86% (core 2431.68 x 1523.34 um)         | met    |
| static IR drop                           | at most 3% on each rail           | 0.105% (1.26 mV, VDD and VSS from their TopMetal1 pins) | met |
| idle standard-cell power                 | at most 15% of full load          | 5.4% unarmed and 5.4% armed (2.74 of 51.1 mW, typical corner, final netlist and extraction) | met |
| flops behind clock gates                 | at least 90%                      | 95.81% (3,268 of 3,411), final netlist     | met    |
| scan chains                              | eight, each returns its pattern   | six of 474 and one of 475 on clk, 92 on reg_clk, all return; no macro enable while shifting | met |
| sums against the reference model         | bit-exact                         | ten bench runs pass; gate-level simulation passes | met |
| first sum after an image's last beat     | at most 20 cycles                 | 13                                         | met    |
| last sum after an image's last beat      | at most 84 cycles                 | 76                                         | met    |
| 64 x 64 image at four lanes              | 1,024 cycles                      | 1,024 (frames every 1,088)                 | met    |
| coverage, lines and branches             | at least 90%                      | 99.5% lines, 97.6% branches                | met    |
| mutants caught                           | 26 of 30, 14 of 20 in control     | 29 of 30, 20 of 20                         | met    |
| DRC and LVS                              | clean, no waiver                  | 0 DRC violations (density not judged), LVS clean | met |
| antennas                                 | no violation                      | none                                       | met    |
| TopMetal2                                | no shape                          | none                                       | met    |

Other figures of F2: 49,163 placed cells, 651,537 um2 of standard cells
(56.5% of the core with the macros), 2,545,634 um of wire and 300,000 vias,
5.03 mW at the typical corner over the workload (2.30 mW of it clock),
worst register clock latency 2.99 ns at the slow corner.

## Verdict of the last whole sign-off

Run F2 (`384494c`): **SIGNOFF FAIL**, 29 checks passed, `clocks` failed
on one item, `port_skew/func/slow_1p08V_125C/clk`: 0.581 ns against at most
0.5 ns at `output_buffer.spare[45]`. The ECO stage had put a clock buffer
at that register's group, behind a leaf net routed round accumulator bank
0, which cured the group's clock slew (313 ps in run F1) but clocked it
later. The miss stands in `signoff/pending`. Every other check passed in
both modes at every corner: lock, design, size, structure, placement,
bench, antenna, grid, parasitics, electrical, slack, crossings, corners,
equiv, coverage, macros, mutants, constrained, exceptions, sdc, gatesim,
power, ir, routing, rtl, lvs, drc, goals and faults (nine own-check faults,
each caught). `record` wrote `runs/signoff.csv`.

HEAD (`872479d`) hangs each clock-leaf buffer on its leaf driver's parent
net, so that its group keeps its latency. Scratch run E2 ran that script on
the same routed database, and `signoff run --only clocks,slack,electrical,
structure,antenna,routing,placement,equiv,macros` passed every item (port
skew 0.377 ns, clock slew 112 ps, setup +0.517 ns, hold +0.007 ns). No whole
sign-off has run on HEAD, so the block is not signed off.

## RTL freeze

RTL freeze is declared at commit `c611a26`, the last commit that changed
`rtl/`. No report of the routed runs asked for an RTL change: the misses of
run F1 were clock-tree and repair matters, mended in the flow. The fixed
floorplan at 52.86% starting utilization has a die of 2450.88 x 1546.02 um
(die_area_um2 3,789,109) and a core of 2431.68 x 1523.34 um. Later RTL
changes need a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and interface specification, the reference model,
the full-size RTL at four lanes (frozen), the testbench (ten runs, also
passing at two lanes with `make bench-lanes2`), coverage and mutants, the
constraints of both modes, the floorplan and power grid, scan replacement
and eight chains stitched by location, placement, the clock tree, global and
detailed routing with no violation, the GDS, and the own checks of
utilization and floorplan rules, gating, scan shift on the final netlist,
four-state outputs, idle power on the final netlist with parasitics and
TopMetal2.

Open and known weaknesses:

- `clocks` (port skew) of run F2, listed in `signoff/pending`; the change
  at HEAD that passed it in run E2 needs a whole `make signoff`.
- The ECO's clock-leaf pass leaves a leaf buffer whose loads all moved
  driving nothing (no check fails on it), and E2's fast-corner hold slack
  is only +0.007 ns.
- The tree builder clusters leaf sinks without regard to the macros; the
  ECO stage mends the result. Clustering by channel in `flow/cts.tcl` is
  the cleaner cure and has not been tried.
- The design is flat, so there is no hierarchy to time across.
- One mutant survives: the core-side request synchroniser without its reset.
  It cannot show at the ports while `test_mode` is low, because every core
  reset spans two `clk` edges that load the reset level through its first
  stage.
- The SDC sets no `set_max_transition -clock_path`, so no own script reads
  clock-tree slews; the clock slew at every register pin is judged by
  `signoff` (`clocks`).
- The locked limits give `cells = 62000`, twice the requirements' estimate
  of about 31,000 standard cells; no check fails because of it. They give
  no budgets for the scan ports or for shift mode, so
  `signoff/chert_roi.toml` adds them.
- The drc check of `signoff` does not judge metal density ("density was not
  checked"), and no metal fill is drawn (fill cells only).
- OpenRCX with the platform's rules extracts one nominal corner, written
  under both corner names; the flow's slow and fast timing differ by their
  Liberty alone. `signoff` extracts its own corners.

## Tools

The project needs these installed tools:

| tool            | use                                        |
|-----------------|--------------------------------------------|
| signoff         | the sign-off tool                          |
| Yosys 0.69      | synthesis, with `read_slang` built in      |
| OpenROAD        | floorplan, placement, clock tree, routing  |
| Verilator 5.046 | testbench                                  |
| Icarus Verilog  | four-state simulation after reset          |
| KLayout         | GDS and layout picture                     |
| Python 3        | reference model and the project's scripts  |

The IHP SG13G2 PDK is read from `$PDK_ROOT` and its OpenROAD platform files
from `$FLOW_HOME` at run time.

## Tests

```
bash .ci/run
```

runs the CI checks: the model checks, `signoff` on lock, design, bench,
coverage and mutants, the flow through scan stitching, `signoff --early` on
the placed database and the floorplan check. `make signoff` rebuilds the block
from a clean checkout to GDS and runs the whole sign-off and the own checks,
which takes about three hours with an empty build folder (detailed routing
about an hour on eight threads, the sign-off's drc about an hour). Each
stage is skipped when the hash of its inputs equals its stamp, so a second
run redoes only what changed. `make signoff SIGNOFF_FLAGS=--record` also
writes `runs/signoff.csv`.
