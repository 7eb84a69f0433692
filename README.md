# Chert-ROI

Chert-ROI is the camera region-of-interest readout engine of a neutral-atom
array controller. It corrects each pixel of a region of up to 64 x 64 pixels
for offset and gain, adds it with a signed weight into the 32-bit sums of the
covering sites of a 16 x 16 atom array, and sends the 256 sums, four per
result, after each image. It is one flat hard block in IHP SG13G2 at 106 MHz,
with four correction lanes and eight SRAM macros. The specification, the
interface specification, the integration notes and the design review are in
`doc/`, the run records in `runs/`.

Release 1.2 is commit `d032794`, **signed off** by run RL3: `make
signoff`, without `--record`, at `d032794` gave **SIGNOFF PASS** (31
checks passed, none open, the record check against run C8's
`runs/signoff.csv` among them) and every own check passed, the views check
(33 of 33) and the image-end sweep included; `signoff run
signoff/chert_roi.toml --release` gave **SIGNOFF PASS** on the same build
with nothing open (`runs/signoff_rl3.txt`). RL3's flow stages were built
in a fresh clone of `24bb2ba` with an empty build folder and the clone
brought to `d032794`, whose commits after `24bb2ba` change run records and
documents only, so `make signoff` there redid no stage. Run C8, `make
signoff SIGNOFF_FLAGS=--record` in another fresh clone of `24bb2ba`, wrote
the record (SIGNOFF PASS, 30 passed, `runs/signoff_c8.txt`); RL3's final
files are C8's but for their dates, and of the sign-off's 118 figures only
the RTL simulation's run time differs.

Release 1.2 is release 1.1 with one mend of the RTL: `pix_ready` now
falls behind the last beat of every image with the drain flag, however the
image ends, so that the next image's beat is not accepted ahead of the
drain (interface specification, section 2.1; specification, sections 3.5
and 20). In 1.1 a drained image that ended where the window stage's
counters did not foresee it, a one-beat window or a last line cut short by
`pix_eol`, let the next image's beat in at once, and that image's first and
last results came 77 and 140 cycles after its last beat (79 and 142 at
`LANES` = 2) against the limits of 20 and 84. Now they come 13 and 76
cycles after it, as for every other image. The block was laid out again
by 1.1's flow from the mended RTL, with three fixes to the flow's ECO and
GDS stages that the recording runs C6 and C7 called for (section Release
1.2); no ECO or metal change was made on 1.1's layout, so no script or
patch of one is kept. Release 1.2 is a drop-in replacement for 1.1 and
1.0: outline, pins, supply straps, port budgets and the views' files are
the same, and the clock insertion delays lie within 0.1 ns of 1.0's.

Release 1.1 is commit `3bd5257`, signed off by run RL2 (31 checks passed,
`runs/signoff_rl2.txt`, record of run C5 at `b18ba5a`), a power and
clock-tree recovery of release 1.0 (specification, section 18). Release
1.0 is commit `b00139f`, signed off by run RL1 in the same way (31 checks
passed, `runs/signoff_rl1.txt`, record of run C1 at `c98ff88`). Each
release stays buildable from its commit (`git checkout` the commit, then
`make signoff`), and each keeps the fault that release 1.2 mends. The
compact derivative, release 2.0, is not made: its global route still ends
with overflow (section Compact derivative).

The flow runs from RTL to GDS and the hand-off views: synthesis, floorplan
on the outline frozen at RTL freeze, scan, power grid, placement, a clock
tree whose levels the builder balances across the clock gates, with a
common trunk that keeps 1.0's insertion delay, global and detailed
routing, a data-path ECO on extracted slow and fast parasitics that also
balances the `clk` registers on them, gives a repeater to a clock wire
whose register pins are over 0.20 ns of slew at the slow corner and
repairs antennas until a check finds none, fill, extraction, the GDS
stream (the SRAM libraries merged first) and `make views`.

![Layout of chert_roi, release 1.2, run C8](runs/layout.png)

The layouts of release 1.1 (run RL2) and 1.0 (run RL1) are
`runs/layout_rl2.png` and `runs/layout_rl1.png`.

## Targets against measured results

The figures of release 1.2 come from its recording run C8 (commit
`24bb2ba`), which the release run RL3 (commit `d032794`) repeats, those of
release 1.1 from run RL2 (commit `3bd5257`) and those of release 1.0 from
run RL1 (commit `b00139f`). Timing, power, drop, area, size and the deck
results are `signoff`'s own (`runs/signoff_c8.txt`, `runs/signoff_rl3.txt`,
`runs/signoff_rl2.txt`, `runs/signoff_rl1.txt`);
the gating, scan, four-state, floorplan, TopMetal2, idle-power,
image-end and view figures come from the own checks that `make signoff`
ran on the same products, and the idle and full-load cell power from `make
power-figures` on each run's build. Slacks are the worst over both modes;
setup is worst at the slow corner (1.08 V, 125 C), hold at the fast one
(1.32 V, -40 C for the cells, -55 C for the SRAMs). The run records are
`runs/closure.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst` and
`runs/runs.rst`.

| target | required | release 1.2 (run C8) | release 1.1 (run RL2) | release 1.0 (run RL1) | state (1.2) |
|---|---|---|---|---|---|
| setup, func and shift, every corner | 106 MHz (9.433 ns) | +0.540 ns (func, slow) | +0.525 ns (func, slow) | +0.237 ns (func, slow) | met |
| hold, func and shift, every corner | met | +0.091 ns (fast, both modes) | +0.084 ns (func, fast) | +0.084 ns (fast, both modes) | met |
| clock slew at register pins (typical) | at most 150 ps | 135.6 ps (`input_buffer.entries[0].value[65]`) | 119.3 ps | 60.3 ps | met |
| port-register clock skew | at most 0.5 ns from the mean | 0.227 ns (`output_buffer.spare[13]`, slow) | 0.277 ns (`output_buffer.res_sum[50]`, slow) | 0.307 ns (`output_buffer.spare_valid`, slow) | met |
| macros clocked early | up to 0.5 ns before the register mean | 0.18 to 0.37 ns at the slow corner, 0.08 to 0.16 ns at the fast one (final extraction, no derate) | 0.13 to 0.41 ns slow, 0.08 to 0.17 ns fast | 0.32 to 0.51 ns slow, 0.14 to 0.18 ns fast; **0.008 ns over** at one macro pin | met |
| die outline, frozen at RTL freeze | 3,780,000 to 3,790,000 um2 | 2450.88 x 1546.02 um, 3,789,109 um2 | the same | the same | met |
| starting utilization | 53% | 52.86% (core 2431.68 x 1523.34 um) | the same | the same | met |
| size | about 31,000 cells (estimate); ceiling 62,000 | 40,603 at synthesis, 38,375 without buffers and ties, 49,516 placed and final | 40,566 at synthesis, 38,347 without buffers and ties, 49,233 placed and final | 40,566, 38,347 and 49,712 | met |
| power at full load (typical) | reported | 99.01 mW over the full-load span (cells 48.4, macros 50.6, clock 10.1) | 98.98 mW (cells 48.4, macros 50.6, clock 10.3) | 102.87 mW (cells 52.3, macros 50.6, clock 14.0) | reported |
| static IR drop at full load | at most 3% on each rail | 0.113% (VDD, 1.35 mV), 0.096% (VSS) | 0.103% (VDD, 1.23 mV), 0.081% (VSS) | 0.118% (VSS, 1.42 mV), 0.107% (VDD) | met |
| idle standard-cell power | at most 15% of full load | 5.0% unarmed and 5.0% armed: 2.42 mW of cells (macros 0.004 mW) against 48.23 mW of cells at full load (macros 50.45 mW), typical corner, final netlist and extraction (`make power-figures`) | 5.2% and 5.2%: 2.51 mW against 48.22 mW | 5.4% and 5.4%: 2.83 mW against 52.08 mW | met |
| flops behind clock gates | at least 90% | 95.81% (3,268 of 3,411), final netlist | 95.81% (3,268 of 3,411) | the same | met |
| scan chains | eight, each returns its pattern | six of 474 and one of 475 on clk, 92 on reg_clk, all return; no macro enable while shifting | six of 474 and one of 475 on clk, 92 on reg_clk, all return | the same | met |
| sums against the reference model | bit-exact | ten bench runs pass at each `LANES` value; gate-level simulation passes | ten bench runs pass | the same | met |
| first sum after an image's last beat | at most 20 cycles | 13 for every image (workload run); the image-end sweep finds no miss in 504 drained images at each `LANES` value | 13 in the workload run; **77** behind a one-beat drained image or a cut last line | the same as 1.1 | met |
| last sum after an image's last beat | at most 84 cycles | 76 for every image; no miss in the sweep | 76 in the workload run; **140** in the cases above | the same as 1.1 | met |
| 64 x 64 image at four lanes | 1,024 cycles | 1,024 (frames every 1,088) | the same | the same | met |
| coverage, lines and branches | at least 90% | 99.5% lines, 97.7% branches | 99.5% lines, 97.6% branches | the same | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | the same | met |
| DRC and LVS | clean, no waiver | 0 DRC violations over 862 rules (density not judged), LVS clean | 0 DRC violations over 862 rules (density not judged), LVS clean | the same | met |
| antennas | no violation | none | none | none | met |
| TopMetal2 | no shape | none | none | none | met |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC per corner | built by `make views`, own check 33 of 33 (with the drop-in items) | own check 33 of 33 | own check 26 of 26 | met |

The size row compares the plan's estimate of about 31,000 cells with the
measured counts: synthesis maps the sums without full adders and the
specification fixes four lanes, which gives about 40,600 cells
(`runs/synthesis_lanes.rst`), and repair, clock tree and hold buffers bring
the placed block to 49,516 in release 1.2. The locked limit of 62,000 cells
is the size ceiling, not a size to reach. Power and IR drop are the
sign-off's, taken over the workload's full-load span (`load_start_ns` to
`load_end_ns`); the idle and full-load figures of the integration notes
come from `make power-figures`. Other figures of C8: 648,770 um2 of
standard cells (RL2: 645,377), 2,552,875 um of wire (RL2: 2,518,208),
register clock latency 3.385 ns (mean, slow corner, views report; RL2:
3.513 ns). The 1.1 and 1.0 figures of the latency rows are the workload
run's; neither release was run through the image-end sweep, which their
RTL fails (section Release 1.2).

## Release 1.2

Release 1.2 must meet every target of sections 1 to 17 of the
specification and the targets of section 18 that 1.1 met, and report the
two power figures that 1.1 missed against 1.1's (specification, section
20). Its figures are listed below with 1.1's and 1.0's.

| figure | 1.0 (RL1) | 1.1 (RL2) | target | release 1.2 (C8) | state |
|---|---|---|---|---|---|
| skew of the `clk` registers, slow | 0.667 ns | 0.437 ns | at most 0.45 ns | 0.385 ns (3.232 to 3.617 ns) | met |
| mean `clk` register latency, slow and fast | 3.454 and 1.425 ns | 3.513 and 1.474 ns | within 0.1 ns of 1.0's | 3.385 and 1.424 ns (-0.069 and -0.001 ns) | met |
| `reg_clk` register latency, slow and fast | 0.741 and 0.311 ns | 0.748 and 0.314 ns | within 0.1 ns of 1.0's | 0.774 and 0.322 ns (+0.033 and +0.011 ns) | met |
| earliest macro clock pin before the `clk` register mean, slow | 0.508 ns | 0.406 ns | at most 0.5 ns | 0.371 ns | met |
| setup slack, func, slow | +0.237 ns | +0.525 ns | at least +0.45 ns | +0.540 ns | met |
| hold slack, slow and fast | +0.151 and +0.084 ns | +0.259 and +0.084 ns | at least +0.05 ns at each | +0.279 and +0.091 ns | met |
| idle standard-cell power against full load | 5.4% | 5.2% | at most 15% | 5.0% unarmed and armed | met |
| standard-cell power at full load, typical | 52.08 mW | 48.22 mW | reported against 1.1 | 48.23 mW | reported |
| sign-off power over the full-load span | 102.87 mW | 98.98 mW | reported against 1.1 | 99.01 mW | reported |
| image-end sweep, misses at `LANES` = 4 and 2 | 40 and 40 (the same RTL as 1.1) | 40 and 40 | none | 0 and 0 | met |

The mend changes the input buffer and the window stage alone (`d9d0611`).
The window stage places the first beat that its counters have not yet
taken, on the port or in the input buffer, and the `pix_ready` flop loads
0 where that beat ends a drained image by `pix_eol` or by the window's
width. The bench's `test=frames` sends both cases of the fault with 0 to 2
idle cycles before the next image; it failed on 1.1's RTL at both `LANES`
values (4 and 6 mismatches) and passes after the mend, with the other
nine bench runs. `make check-image-ends` sweeps 504 drained images of 1
to 6 beats by 1 to 3 lines, cut at each beat of the last line and
followed by a one-beat image (specification, section 17.2), and `make
check-image-ends-fault` passes only if the sweep fails on 1.1's RTL
(`checks/faults/image_tail_foreseen_only.patch`: 40 misses at each
`LANES` value); CI and `make signoff` run both. The workload figures did
not move: 1,024 cycles an image, frames 1,088 apart, first and last
results 13 and 76 cycles after the last beat (2,046, 2,112, 15 and 78 at
`LANES` = 2).

Three recording runs laid the block out (`runs/release_1_2.rst`, rows in
`runs/runs.rst`). C6 at `d9d0611` FAILED the clocks check alone: two
input-buffer registers, each alone at the end of a 1 mm lift net of the
tree stage, read 179.07 ps of clock slew at the typical corner against
150 ps. The ECO now gives such a net a `sg13g2_buf_8` halfway to its pins
(`bfe22cf`). C7 at `c9584f8`, which also makes the GDS stream read only
the LEFs that its technology file lists (a rebuild in a folder that held
the views had read the block's own abstract), passed clocks and FAILED
antenna: the last of the ECO's three repair rounds had broken the rule
again on one net (ratio 207.90 against 200). The ECO now repairs until the
flow's check finds none, five rounds at most, and stops with an error
otherwise (`24bb2ba`). C8 at `24bb2ba` gave **SIGNOFF PASS** (30 checks
passed; `runs/signoff_c8.txt`) and every own check passed, and wrote the
record `runs/signoff.csv`. The release run RL3 (above) repeats it: its
final DEF, netlist, GDS and SPEF files are C8's but for their dates, its
views C8's byte for byte (checksums in the integration notes, section
12).

Against 1.1, the ECO's repeaters took the worst register clock slew from
179.07 ps (C6) to 135.6 ps, and the `clk` registers spread over 0.385 ns
(1.1: 0.437 ns). The mean `clk` insertion delay is 0.128 ns shorter than
1.1's and 0.069 ns shorter than 1.0's, within the 0.1 ns of 1.0's that
the specification asks for; the views check holds all four insertion
delays to 1.0's. The Liberty models have 1.0's pins and arcs (`make
liberty-compare`, `runs/liberty_compare_rl3.txt`): the setup arcs of
`pix_sof`, `pix_eol` and `pix_valid` grew by up to 2.56, 2.28 and 1.67 ns
at the slow corner, since those inputs now reach the `pix_ready` flop,
`res_sum`'s clock-to-output moved by up to +0.41 ns, and the `scan_en`
arcs by up to 18.58 ns (cause not traced, section Closed and open). The
two power figures are 0.01 and 0.03 mW over 1.1's, so 1.1's misses of its
power targets stand.

## Release 1.1

Release 1.1 must take at least 10% off the standard-cell power at full
load and give back the setup margin and clock skew that 1.0's band-built
tree cost, with the outline, pins, insertion delay and every requirement
unchanged (specification, section 18). Its targets are listed below with
release 1.0's figures, those of runs C2 and C5, recording runs of 1.1's
flow (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an empty
build folder: C2 at `9c3850a`, C5 at `b18ba5a`, whose record is
`runs/signoff.csv`), and those of the release run RL2. Cell power comes
from `make power-figures` (C2, RL2) and the same full-load window of the
idle-power check (C5), timing and skew from the sign-off, latencies from
the views reports.

| figure | 1.0 (RL1) | 1.1 target | run C2 | run C5 | release 1.1 (RL2) | state (RL2) |
|---|---|---|---|---|---|---|
| standard-cell power at full load, typical | 52.08 mW | at most 46.87 mW | 48.33 mW | 48.22 mW | 48.22 mW (7.4% less) | **missed** (recovery figure, three attempts) |
| sign-off power over the full-load span | 102.87 mW | at most 97.6 mW | 99.09 mW | 98.98 mW | 98.98 mW | **missed** (recovery figure, three attempts) |
| skew of the `clk` registers, slow | 0.667 ns | at most 0.45 ns | 0.521 ns | 0.437 ns | 0.437 ns | met |
| mean `clk` register latency, slow and fast | 3.454 and 1.425 ns | within 0.1 ns of 1.0's | 3.524 and 1.477 ns | 3.513 and 1.474 ns | 3.513 and 1.474 ns | met |
| `reg_clk` register latency, slow and fast | 0.741 and 0.311 ns | within 0.1 ns of 1.0's | 0.746 and 0.313 ns | 0.748 and 0.314 ns | 0.748 and 0.314 ns | met |
| earliest macro clock pin before the `clk` register mean, slow | 0.508 ns | at most 0.5 ns | 0.418 ns | 0.406 ns | 0.406 ns | met |
| setup slack, func, slow | +0.237 ns | at least +0.45 ns | +0.416 ns | +0.525 ns | +0.525 ns | met |
| hold slack, slow and fast | +0.151 and +0.084 ns | at least +0.05 ns at each | +0.238 and +0.095 ns | +0.259 and +0.084 ns | +0.259 and +0.084 ns | met |
| idle standard-cell power against full load | 5.4% | at most 15% | 5.2% unarmed and armed | 5.2% | 5.2% unarmed and armed | met |

C2, C5 and RL2 gave SIGNOFF PASS (`runs/signoff_c2.txt`,
`runs/signoff_c5.txt`, `runs/signoff_rl2.txt`) and every own check passed,
the views check 33 of 33 with the abstract, pins and clock latencies held
to release 1.0's. RL2 is a rebuild of C5's flow and repeats it: its final DEF and netlist,
its GDS and SPEF files but for their dates, and every view are the same as
C5's (`flow/release_sums.py`; checksums in the integration notes, section
12), so C5's figures are RL2's.
Release 1.1 meets every target but the two power figures, which three
well-founded attempts have missed (see below); it is released under that
clause of its plan, with the best build's figures. The layouts of C2 and C5
are `runs/layout_c2.png` and `runs/layout_c5.png`. For the integrator,
the integration notes (section 1.1) list what changed from 1.0; the
Liberty models' port arcs moved by up to 0.80 ns (`make liberty-compare`,
`runs/liberty_compare_rl2.txt`).

The runs and what each change gained are in `runs/release_1_1.rst`. The
power split of 1.0 put 26.6% of the cell power in the clock tree. Removing
the band roots and most balancing cells, letting the tree builder balance
levels across the clock gates and sizing the leaf buffers down took the
tree from 13.85 to 10.12 mW. Resizing the logic for power saved under
0.1 mW at global route and cost setup, so it was left out. The registers,
their clock pins and the logic, 33 mW together, are set by the frozen RTL
and the workload.

The skew that C2 left (0.521 ns) comes from routing: its tree stage read
0.436 ns on placement estimates, and the routed wires moved whole gated
trees by up to 0.23 ns against them. The ECO now balances the `clk`
registers again on the routed extraction (`flow/eco_skew.tcl`,
specification section 18), leaving every macro's branch alone; scratch
runs E2a to E2d on C2's routed database give its versions, and
`checks/clock_spread.tcl` the own spread that it works to. Run C3, the
recording run of `44337e7` before the balance, met the setup target but
failed the own views check at the fast corner (section Closed and open).

## Compact derivative (release 2.0, in progress)

The compact derivative is the same block, RTL, netlist, pins and function
in a die 22% smaller, 2,450.88 x 1,205.82 um (2,955,320 um2, 68.06%
starting utilization), for a host with less room (specification, section
19). It is built with `CONFIG=chert_roi_compact` on any target (`make
signoff CONFIG=chert_roi_compact`), into `build/chert_roi_compact`, and
signed off by `signoff/chert_roi_compact.toml`, which includes the locked
compact limits and holds the outline as a `die_area_um2` goal of 2,950,000
to 2,960,000 um2. What differs between the outlines stands in
`flow/outlines/chert_roi.tcl` and `flow/outlines/chert_roi_compact.tcl`:
core, pin steps, a placement blockage in the east passages, the tree plan
and the floorplan check's targets. CI runs the early flow and the floorplan
check of both outlines.

State: the floorplan trial, run T1 at `02601f7` (`runs/floorplan_trial.rst`),
took both outlines to global route. The derivative does not route yet, so
no detailed route, sign-off or release run of it has been made, and no
figure of the table below is a sign-off figure. Its synthesised netlist is
now release 1.2's (md5 `b8e623c1`; T1 ran on 1.1's, `36a5bcd7`), its floorplan check passes on its own outline (37
of 37 items, run T1b) and fails against 1.x's targets, and 1.x's passes on
its own and fails against the derivative's.

| figure | 1.1 (RL2) | 2.0 target | derivative so far | state |
|---|---|---|---|---|
| die area | 3,789,109 um2 | 2,950,000 to 2,960,000 um2, 68% +/- 0.5% at 2,450.88 um width | 2,955,320 um2, 68.03% (floorplan check, run T1b) | met at the floorplan |
| global route overflow | 0 | none before detailed routing | 1,113 (T1a), 133 (T1b) | **open** |
| placed setup slack, slow, ideal clocks | +0.619 ns | (timing nearly met before routing) | +0.336 ns (T1a), +0.252 ns (T1b) | placed only |
| table channel density, global placement and global route | 33.4% and 35.8% (run T1) | reported | 52.5% and 55.1% (T1b) | reported |
| wire length, global route (router's total) | 3.24 m (run T1; 2.48 m of stored routes) | reported | 3.74 m (T1b, a route with overflow) | reported |
| mean `clk` register latency, slow | 3.513 ns | at most 2.5 ns | 2.648 ns (T1b), 2.644 ns (CT6), at the tree stage | **open**, two attempts |
| skew of the `clk` registers, slow | 0.437 ns | at most 0.40 ns | 0.973 ns (T1b), 0.791 ns (CT6), at the tree stage | **open** |
| earliest macro clock pin before the register mean, slow | 0.406 ns | at most 0.5 ns | 0.749 ns (T1b), 0.407 ns (CT6), at the tree stage | met at the tree stage (CT6) only |
| standard-cell power at full load, typical | 48.22 mW | at most 46.87 mW | not measured | open |
| sign-off power over the full-load span | 98.98 mW | at most 97.6 mW | not measured | open |
| setup slack, func, slow (sign-off) | +0.525 ns | at least +0.45 ns | not measured | open |
| hold slack, slow and fast (sign-off) | +0.259 and +0.084 ns | at least +0.05 ns at each | not measured | open |
| register clock slew, typical | 119.3 ps | at most 150 ps | not measured (worst clock pin at the slow corner at the tree stage 0.481 ns in T1b, 0.315 ns in CT6; RL2 0.188 ns) | open |
| idle standard-cell power against full load | 5.2% | at most 15% | not measured | open |

The derivative's first global route (T1a, with 1.1's tree script without
its trunk) ended with 1,113 of overflow in the east passages between the
table rows and the ends of the accumulator column, and over the end
macros: the placer put most of the outer banks' accumulate loops (1,124 of
bank 0's cells, 862 of bank 3's) in the strips beyond their macros, whose
pins face the channels, and 340 um less height leaves the passages 205 um
long beside both a table and an accumulator. A blockage in those passages
and a tree built net by net (T1b) took the overflow to 133, now in the
northern passage and over accumulator 0. A region holding each pair's logic in its channel
(T1c) broke placed timing (-2.908 ns) and raised the estimate's overflow,
regions for the loops alone (T1d, T1f) could not be legalised, and a
placement density of 0.70 (T1e) did not clear the overflow in three rounds
of global routing, so none of them was kept. Cutting the gap between the
tables from 40 to 20 um widens each east passage from 60 to 80 um of rows
(T1g): the estimate at detailed placement fell to 580 and placed setup
rose to +0.462 ns, but its global route, like T1h's (T1g at a density of
0.70, on which the tree reached 2.566 ns, CT7), was stopped unconverged.
A second trial on release 1.2's netlist (T2a to T2d, `runs/floorplan_trial.rst`,
section 5) kept the 20 um table gap and tried placement regions for the
accumulate loops. Free placement (T2a) ended detailed placement with an
estimated overflow of 746, 706 of it over accumulator 3, and its global
route was stopped unconverged. Regions over each pair's channel drew 2,827
other cells in at legalisation and broke placed timing (-5.454 ns, T2b);
exclusive regions with the other cells pushed out (T2c) held the loops in
their channels at +0.075 ns but moved the token stages, bank sums, window
and control beyond the end macros, and the estimate rose to 7,551;
regions for the outer loops alone could not be placed (T2d: the placer
gives each region 44,021 um2 of fixed area whatever its size). The
channels between the accumulator pairs, about 87,000 um2 each inside the
halos, cannot hold both banks' loops and the cells that the placer pulls
towards the accumulators, and the strips beyond the end macros are reached
across a macro. The outline's macro orientations, 160 um channels and
40 um pair gap are fixed by the plan; what the derivative needs next is a
change of that macro plan, which is the plan's to make, not the flow's.

The tree record is `runs/clock_tree_compact.rst`: the builder on every clock net at 300 um between buffers gives 2.58 ns before
the flow's own stages, which were written for 1.1's balanced tree and
leave 0.97 ns of skew and the macros up to 0.75 ns early on this one (T1b).
Two stages added for the derivative, a buffer in each strip for the output
buffer's gates and delay buffers ahead of early macros (CT6, now the
derivative's tree plan), bring the macros to 0.41 ns and the skew to
0.79 ns; the output buffer, control and bank 3 sum gates stay about
0.5 ns late.

## Closed and open

Closed: the specification, interface specification and integration
notes, the reference model, the full-size RTL at four lanes (frozen at
`c611a26`, changed once since, by the pixel-port mend `d9d0611` of release
1.2), the testbench, coverage and mutants, the image-end sweep and its
fault check, the constraints of both modes, the frozen floorplan and power
grid, scan, placement, the clock tree, routing, the ECO, the GDS, the
hand-off views and their check, the own checks, release 1.0 (commit
`b00139f`, run RL1), release 1.1 (commit `3bd5257`, run RL2) and release
1.2 (commit `d032794`, run RL3). No report of the routed runs asked for an
RTL change.

Open and known weaknesses:

- Release 1.2's release run RL3 did not build its flow at the release
  commit itself: its stages were built at `24bb2ba` in a fresh clone with
  an empty build folder, and the clone brought to `d032794`, whose flow
  inputs are the same, before `make signoff`. Run BL2, `make signoff` in a
  fresh clone of `2ea71dd` (the release commit with later run records and
  documents) with an empty build folder, built the flow once more and gave
  SIGNOFF PASS (31 passed, record check against C8's record included) and
  every own check passed, with the final files of C8 and RL3 but for their
  dates and the same views (`runs/release_1_2.rst`, section 7). A build of
  `d032794` itself from an empty folder was not run.
- Releases 1.0 and 1.1 keep the pixel-port fault that release 1.2 mends:
  behind a drained image that ends where the window stage's counters do
  not foresee it (a one-beat window, or a last line cut short by
  `pix_eol`), the next image's results come 77 and 140 cycles after its
  last beat (79 and 142 at `LANES` = 2), against 20 and 84. Their RTL
  fails `test=frames` of the bench and the image-end sweep (40 misses at
  each `LANES` value).
- Release 1.2's recording runs C6 and C7 FAILED the sign-off (C6: clocks,
  two register clock pins at 179.07 ps; C7: antenna, one net at a ratio
  of 207.90); the flow fixes that followed are in section Release 1.2 and
  `runs/release_1_2.rst`. The build folders of C6 and C7 were not kept
  past their runs; their figures in the run records were read from their
  reports during the runs.
- Release 2.0, the compact derivative, is not made. Its global route
  still ends with overflow (133 in run T1b, in the northern east passage
  and over accumulator 0; 746 estimated at detailed placement in T2a on
  1.2's netlist), so it has had no detailed route, sign-off,
  views, power split or release run. Its tree, in two attempts at the
  tree stage (T1b, CT6), misses the latency (2.644 ns against 2.5 ns) and
  skew (0.791 against 0.40 ns) targets; the output buffer, control and
  bank 3 sum gates stay about 0.5 ns late, and the worst clock pin slew at
  the slow corner (0.315 ns) was not looked up
  (`runs/floorplan_trial.rst`, `runs/clock_tree_compact.rst`).
- The derivative's views check compares its clock latencies with a table in
  its part of the integration notes (section 13.6), which only a routed
  run can fill; until then `make check-views CONFIG=chert_roi_compact` and
  the sign-off's faults check of the derivative fail.
- The derivative's wire length is not shorter so far: the router's total
  is 3.74 m in run T1b against 3.24 m in 1.1's outline, and the
  half-perimeter length at global placement 2.06 m against 1.97 m.
- Release 1.1 misses its two power targets: standard cells at full load
  48.22 mW against at most 46.87 mW (7.4% under 1.0's 52.08 mW, not the
  10% asked for) and the sign-off's power 98.98 mW against at most
  97.6 mW. Three attempts were made (tree restructure, leaf sizing, sizing
  for power); the registers, their clock pins and the logic, 33 mW
  together, are set by the frozen RTL and the workload
  (`runs/power_split_c5.txt`).
- Run C3 (`44337e7`, before the clock balance) FAILED the sign-off: the
  own views check found the latest `clk` register at the fast corner
  1.653 ns, over 1.0's latest plus 0.1 ns (1.647 ns), and the faults
  check therefore failed on the clean copy. C5's latest is 1.605 ns.
- The clock pins' slew rose to 109.4 ps (C2) and 119.3 ps (C5) at the
  typical corner with the smaller leaf buffers (limit 150 ps, 1.0:
  60.3 ps), and is 135.6 ps in release 1.2 (C8), whose ECO gives a
  repeater to a clock wire over 0.20 ns at the slow corner (C6, without
  it, read 179.07 ps). The output buffer's `res_sum` registers on the east edge stay
  the latest `clk` registers: no net above them has room for a lift.
- Two builds of release 1.0's flow are not bit-identical: the clock-tree
  stage's mirroring visited tied nets in address order. Run BL1, 1.0
  rebuilt at `dbf6552`, therefore failed the sign-off's record check
  (1,024 excepted endpoints against the record's 1,020) although every
  other check and figure matched. In 1.1's flow the pass visits nets by
  length and name, and two fresh builds of `9c3850a` gave the same final
  DEF, netlist and SPEF (apart from the date line) and a GDS with no
  difference but its dates (checksums in `runs/release_1_1.rst`), so the
  Makefile's comment on exact repeats now holds; the release run RL2
  repeated the whole of run C5 in the same way (checksums in the
  integration notes, section 12). Detailed placement still calls the
  tool's mirroring, which has repeated in every build so far.
- Each release run ran 590 rules of the kit's DRC deck (the sign-off leaves
  the kit's extra rules out of a release of over 10,000 cells); the `make
  signoff` run before or beside it ran 862 on the same GDS and found no
  violation (RL1, RL2 and RL3).
- In release 1.0 the setup margin is +0.237 ns, down from +0.501 ns in run
  F2, because the tree built by band is about 0.5 ns deeper and spreads
  0.667 ns, and the earliest macro clock pin arrives 0.508 ns before the
  register mean, 0.008 ns over the 0.5 ns that the specification allows
  for (section 14). Release 1.1 recovers both (+0.525 ns, 0.406 ns).
- In 1.1's tree two register leaves and 34 upper clock nets reach across a
  band of the accumulator column (1.0: 17 nets, none of them a register
  leaf). The output buffer's registers stand along the east edge and are
  reached through a 1.1 mm net in the strip east of the column.
- The views check compares the abstract and the clock latencies with
  release 1.0. `make liberty-compare` finds the same pins and arcs in the
  Liberty models as in 1.0's and lists how far each arc kind moved (on
  C5's models up to 0.80 ns at the slow corner, `scan_in` hold; `res_sum`
  clock to output +0.52 ns; on 1.2's, `pix_sof` setup +2.56 ns and
  `res_sum` +0.41 ns), but judges no size of change: the chip is held to
  the port budgets, which the sign-off times (`runs/release_1_1.rst`,
  section Drop-in check; `runs/release_1_2.rst`, section 5).
- The `scan_en` arcs of 1.2's Liberty models moved by up to 18.58 ns
  against 1.0's: 1.0's model gave `scan_en` a setup constraint to `clk` of
  20.48 ns at the slow corner, longer than a `clk` period (1.1's was
  0.42 ns shorter), and 1.2's gives 1.90 ns. Why the earlier models had
  such values, and why 1.2's do not, was not traced. The models leave
  `scan_en` free; the block's own constraints hold it at 0 in `func` and at
  1 in `shift`, and the sign-off times those.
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
  placement. Release 1.2 changed the input buffer and the window stage
  alone, so the comment was left.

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
coverage and mutants, the image-end sweep (`make check-image-ends`) and its
fault check (`make check-image-ends-fault`), and for each outline
(`chert_roi` and `chert_roi_compact`) the flow through scan stitching,
`signoff --early` on the placed database and the floorplan check; 11 steps
in about 12 minutes on four threads a stage (721 s at `24bb2ba`, in a fresh
clone with an empty home). `make signoff` rebuilds the
block from a clean checkout to GDS and the hand-off views (`make views`),
then runs the whole sign-off and the own checks, in about two and a half
hours with an empty build folder (run C8: flow 1 h 29 min, sign-off
40 min, own checks 8 min; run RL2: 2 h 05 min, 61 min and 10 min; four
threads a stage and eight in detailed routing). Each stage is skipped when the hash of its inputs equals
its stamp. `make signoff SIGNOFF_FLAGS=--record` also writes
`runs/signoff.csv`.
