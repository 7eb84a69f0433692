# Chert-ROI

Chert-ROI is the camera region-of-interest readout engine of a neutral-atom
array controller. It corrects each pixel of a region of up to 64 x 64 pixels
for offset and gain, adds it with a signed weight into the 32-bit sums of the
covering sites of a 16 x 16 atom array, and sends the 256 sums, four per
result, after each image. It is one flat hard block in IHP SG13G2 at 106 MHz,
with four correction lanes and eight SRAM macros. The specification, the
interface specification, the integration notes and the design review are in
`doc/`, the run records in `runs/`.

Release 1.0 is commit `b00139f`, **signed off** by run RL1: one `make
signoff`, without `--record`, in a fresh checkout of `b00139f` with an
empty build folder gave **SIGNOFF PASS** (31 checks passed, none open, the
record check against run C1's `runs/signoff.csv` among them) and every own
check passed, the views' check included; `signoff run
signoff/chert_roi.toml --release` then gave **SIGNOFF PASS** on the same
build with nothing open (`runs/signoff_rl1.txt`). Run C1, `make signoff
SIGNOFF_FLAGS=--record` at `c98ff88` (the same flow but for the views
stage that writes the clock latencies), wrote that record.
The flow runs from RTL to GDS and the hand-off views: synthesis, floorplan
on the outline frozen at RTL freeze, scan, power grid, placement, a clock
tree built band by band round the accumulator column, global and detailed
routing, a data-path ECO on extracted slow and fast parasitics, fill,
extraction, the GDS stream and `make views`.

![Layout of chert_roi, run RL1](runs/layout.png)

## Targets against measured results

The figures come from run RL1 (commit `b00139f`). Timing, power, drop,
area, size and the deck results are `signoff`'s own
(`runs/signoff_rl1.txt`); the gating, scan, four-state, floorplan,
TopMetal2, idle-power and view figures come from the own checks that `make
signoff` ran on the same products, and the power split from `make
power-figures` on RL1's build. Slacks are the worst over both modes; setup
is worst at the slow corner (1.08 V, 125 C), hold at the fast one (1.32 V,
-40 C for the cells, -55 C for the SRAMs). Later commits change documents
and run records only. The run records are `runs/closure.rst` and
`runs/runs.rst`.

| target                                   | required                          | measured (run RL1)                         | state  |
|------------------------------------------|-----------------------------------|--------------------------------------------|--------|
| setup, func and shift, every corner      | 106 MHz (9.433 ns)                | +0.237 ns (func, slow)                     | met    |
| hold, func and shift, every corner       | met                               | +0.084 ns (fast, both modes)               | met    |
| clock slew at register pins (typical)    | at most 150 ps                    | 60.3 ps                                    | met    |
| port-register clock skew                 | at most 0.5 ns from the mean      | 0.307 ns (`output_buffer.spare_valid`, slow) | met  |
| macros clocked early                     | up to 0.5 ns before the register mean | 0.32 to 0.51 ns at the slow corner, 0.14 to 0.18 ns at the fast one (final extraction, no derate) | **0.008 ns over** at one macro pin |
| die outline, frozen at RTL freeze        | 3,780,000 to 3,790,000 um2        | 2450.88 x 1546.02 um, 3,789,109 um2        | met    |
| starting utilization                     | 53%                               | 52.86% (core 2431.68 x 1523.34 um)         | met    |
| size                                     | about 31,000 cells (estimate); ceiling 62,000 | 40,566 at synthesis, 38,347 without buffers and ties, 49,712 placed and final | met |
| power at full load (typical)             | reported                          | 102.87 mW over the full-load span (cells 52.3, macros 50.6, clock 14.0) | reported |
| static IR drop at full load              | at most 3% on each rail           | 0.118% (VSS, 1.42 mV), 0.107% (VDD)        | met    |
| idle standard-cell power                 | at most 15% of full load          | 5.4% unarmed and 5.4% armed: 2.83 mW of cells (macros 0.004 mW) against 52.08 mW of cells at full load (macros 50.45 mW), typical corner, final netlist and extraction (`make power-figures`) | met |
| flops behind clock gates                 | at least 90%                      | 95.81% (3,268 of 3,411), final netlist     | met    |
| scan chains                              | eight, each returns its pattern   | six of 474 and one of 475 on clk, 92 on reg_clk, all return; no macro enable while shifting | met |
| sums against the reference model         | bit-exact                         | ten bench runs pass; gate-level simulation passes | met |
| first sum after an image's last beat     | at most 20 cycles                 | 13                                         | met    |
| last sum after an image's last beat      | at most 84 cycles                 | 76                                         | met    |
| 64 x 64 image at four lanes              | 1,024 cycles                      | 1,024 (frames every 1,088)                 | met    |
| coverage, lines and branches             | at least 90%                      | 99.5% lines, 97.6% branches                | met    |
| mutants caught                           | 26 of 30, 14 of 20 in control     | 29 of 30, 20 of 20                         | met    |
| DRC and LVS                              | clean, no waiver                  | 0 DRC violations over 862 rules (density not judged), LVS clean | met |
| antennas                                 | no violation                      | none                                       | met    |
| TopMetal2                                | no shape                          | none                                       | met    |
| hand-off views                           | GDS, LEF, Liberty, netlists, SPEF, SDC per corner | built by `make views`, own check 26 of 26 | met |

The size row compares the plan's estimate of about 31,000 cells with the
measured counts: synthesis maps the sums without full adders and the
specification fixes four lanes, which gives about 40,600 cells
(`runs/synthesis_lanes.rst`), and repair, clock tree and hold buffers bring
the placed block to 49,712. The locked limit of 62,000 cells is the size
ceiling, not a size to reach. Power and IR drop are the sign-off's, taken
over the workload's full-load span (`load_start_ns` to `load_end_ns`); the
idle and full-load figures of the integration notes come from
`make power-figures`. Other figures of RL1: 660,505 um2 of standard cells,
2,510,757 um of wire, register clock latency 3.454 ns (mean, slow corner).
Run C1 gave +0.245 ns setup, +0.086 ns hold and 0.315 ns port skew on the
same flow (`runs/closure.rst`).

## Closed and open

Closed: the specification, interface specification and integration
notes, the reference model, the full-size RTL at four lanes (frozen at
`c611a26`), the testbench, coverage and mutants, the constraints of both
modes, the frozen floorplan and power grid, scan, placement, the clock tree,
routing, the ECO, the GDS, the hand-off views and their check, the own
checks, and release 1.0 (commit `b00139f`, run RL1). RTL freeze stands: no
report of the routed runs asked for an RTL change.

Open and known weaknesses:

- Two builds of one commit are not bit-identical: the last legalisation of
  the clock-tree stage (mirroring) gave 2,198,813 um of HPWL in RL1 against
  2,198,816 um in C1, and the routes and ECO differ from there (setup
  +0.237 against +0.245 ns, hold +0.084 against +0.086 ns). The record
  check's 2% holds, but the views of a new build are not RL1's.
  The Makefile's comment that four threads make runs repeat exactly is
  therefore too strong; it is left as it stands at the release commit.
- The release run ran 590 rules of the kit's DRC deck (the sign-off leaves
  the kit's extra rules out of a release of over 10,000 cells); the `make
  signoff` run before it ran 862 on the same GDS and found no violation.
- Setup margin is +0.237 ns (C1: +0.245 ns), down from +0.501 ns in run
  F2: the tree built by band is about 0.5 ns deeper and spreads 0.54 ns at the slow corner
  against 0.31 ns, so the bank registers that capture the macro reads are
  clocked closer to the macros. The balance passes of `flow/cts.tcl` are
  coarse (one delay cell at a time, late subtrees moved within 150 um).
- The earliest macro clock pin arrives 0.508 ns before the register mean
  at the slow corner (C1: 0.511 ns), 0.008 ns more than the 0.5 ns that
  the specification allows for in its macro hold budget (section 14); sign-off hold and
  setup pass on every macro pin, and the clock-tree stage had it at 0.43 ns
  on placement estimates.
- Four clock nets that feed clock-gate inputs still reach across a band of
  the accumulator column; no register leaf does.
- The drc check of `signoff` does not judge metal density ("density was not
  checked"), and no metal fill is drawn (fill cells only); the SRAM macros
  are black boxes to drc and lvs.
- Glitch power is not counted: the activity comes from a simulation without
  cell delays.
- One mutant survives: the core-side request synchroniser without its
  reset. It cannot show at the ports while `test_mode` is low, because
  every core reset spans two `clk` edges that load the reset level through
  its first stage.
- The hand-off Liberty models are written at the slow and fast corners
  only, and the SDC views embed the clock arrivals read with
  `/opt/signoff/sdc.tcl` at build time.
- The LANES = 2 latencies in the specification (15 and 78 cycles) are
  derived and checked by a bench run outside the recorded runs.
- A comment in `rtl/chert_roi.sv` still says the chains are stitched after
  synthesis; they are swapped in at the floorplan and stitched after global
  placement. The RTL is frozen, so the comment was left.

## Tools

The project needs these installed tools:

| tool            | use                                        |
|-----------------|--------------------------------------------|
| signoff         | the sign-off tool                          |
| Yosys 0.69      | synthesis, with `read_slang` built in      |
| OpenROAD        | floorplan, placement, clock tree, routing, views |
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
the placed database and the floorplan check. `make signoff` rebuilds the
block from a clean checkout to GDS and the hand-off views (`make views`),
then runs the whole sign-off and the own checks, in about three hours with
an empty build folder (run RL1: flow 1 h 51 min, sign-off 62 min, own
checks 6 min, on four threads a stage and eight in detailed routing). Each stage is skipped when the hash of its inputs equals
its stamp. `make signoff SIGNOFF_FLAGS=--record` also writes
`runs/signoff.csv`.
