# Chert-ROI

Chert-ROI is the camera region-of-interest readout engine of a neutral-atom
array controller. It corrects each pixel of a region of up to 64 x 64 pixels
for offset and gain, adds it with a signed weight into the 32-bit sums of the
covering sites of a 16 x 16 atom array, and sends the 256 sums, four per
result, after each image. It is one flat block in IHP SG13G2 at 106 MHz, with
four correction lanes, about 40,600 standard cells at synthesis and eight SRAM
macros. The specification, the interface specification and the design review
are in `doc/`, the run records in `runs/`.

The block is **not signed off**. The flow runs through detailed placement,
the clock tree is built, and routing is the open work (see below).

![Placement of chert_roi](runs/placement.png)

## Targets against measured results

The figures come from commit `f699bb9`, whose RTL and placement equal those
of `d5b750c`. The testbench figures are from
`signoff run --only lock,design,bench,coverage,mutants`, the placement and
clock-tree figures from `make place` and `make cts` (runs R1 and B3 in
`runs/runs.rst`), the gating and idle-power figures from the own checks in
`checks/`.

| target                                   | required                          | measured                                   | state  |
|------------------------------------------|-----------------------------------|--------------------------------------------|--------|
| setup at slow (1.08 V, 125 C), 5% OCV    | 106 MHz (9.433 ns)                | +0.619 ns placed (run R1); +0.551 ns after the clock tree (run B3, estimated parasitics) | open, not routed |
| hold at slow and fast                    | met                               | +0.047 ns slow, +0.035 ns fast after the clock tree (run B3, estimated parasitics) | open, not routed |
| starting utilization                     | 53%                               | 52.86% (core 2431.68 x 1523.34 um)         | met    |
| static IR drop                           | at most 3% on each rail           | not measured                               | open   |
| idle standard-cell power                 | at most 15% of full load          | 5.5% unarmed and armed, on the clock-tree netlist of run B1 without parasitics (estimate) | open   |
| flops behind clock gates                 | at least 90%                      | 95.81% (3,268 of 3,411)                    | met    |
| sums against the reference model         | bit-exact                         | ten bench runs pass, four model cases equal | met   |
| first sum after an image's last beat     | at most 20 cycles                 | 13                                         | met    |
| last sum after an image's last beat      | at most 84 cycles                 | 76                                         | met    |
| 64 x 64 image at four lanes              | 1,024 cycles                      | 1,024 (frames every 1,088)                 | met    |
| coverage, lines and branches             | at least 90%                      | 99.5% lines, 97.6% branches                | met    |
| mutants caught                           | 26 of 30, 14 of 20 in control     | 29 of 30, 20 of 20                         | met    |
| DRC and LVS                              | clean, no waiver                  | not run, no routed layout                  | open   |
| antennas                                 | no violation                      | not run, no routed layout                  | open   |

## Closed and open

Closed: the specification and interface specification, the reference model,
the full-size RTL at four lanes, the testbench (ten runs, also passing at two
lanes with `make bench-lanes2`), coverage and mutants, the constraints of both
modes, the floorplan and power grid, scan replacement and eight chains
stitched by location, placement with positive slack, and the own checks of
gating, floorplan rules, scan shift and four-state outputs.

Open:

- Routing. After the clock tree, global routing overflowed in the passage
  between table macro 3 and the accumulator column, where the window and
  control logic gather. Lower layer adjustments remove the overflow, but
  clock nets detour there and hold at global route falls to -0.80 ns on scan
  paths. `runs/` keeps the record. No routed database, GDS, SPEF or final
  netlist exists yet, so the layout, deck, timing and power checks of
  `signoff` have not run on the block.
- The idle-power figure rests on a netlist without parasitics and is an
  estimate until the final layout exists.
- RTL freeze is not declared, since routing may still ask for RTL changes.
- One mutant survives: the core-side request synchroniser without its reset.
  It cannot show at the ports while `test_mode` is low, because every core
  reset spans two `clk` edges that load the reset level through its first
  stage.
- The design is flat, so there is no hierarchy to time across.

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
which takes hours.
