# Chert-ROI

Chert-ROI is the camera region-of-interest readout engine of a neutral-atom
array controller. It corrects each pixel of a region of up to 64 x 64 pixels
for offset and gain, adds it with a signed weight into the 32-bit sums of the
covering sites of a 16 x 16 atom array, and sends the 256 sums, four per
result, after each image. It is one flat block in IHP SG13G2 at 106 MHz, with
about 31,000 standard cells and eight SRAM macros. The specification and the
interface specification are in `doc/`.

![Layout of chert_roi](runs/layout.png)

## Targets against measured results

| target                                   | required                          | measured          |
|------------------------------------------|-----------------------------------|-------------------|
| clock, setup at slow (1.08 V, 125 C)     | 106 MHz (9.433 ns), OCV 5%        | not yet measured  |
| hold                                     | met at slow and fast              | not yet measured  |
| starting utilization                     | 53%                               | not yet measured  |
| static IR drop                           | at most 3% on each rail           | not yet measured  |
| idle standard-cell power                 | at most 15% of full load          | not yet measured  |
| flops behind clock gates                 | at least 90%                      | not yet measured  |
| sums against the reference model         | bit-exact                         | not yet measured  |
| first sum after an image's last beat     | at most 20 cycles                 | not yet measured  |
| last sum after an image's last beat      | at most 84 cycles                 | not yet measured  |
| 64 x 64 image at four lanes              | 1,024 cycles                      | not yet measured  |
| DRC and LVS                              | clean, no waiver                  | not yet measured  |
| antennas                                 | no violation                      | not yet measured  |

## Closed and open

Nothing is closed yet. Every target above is open, and the block is not
signed off.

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

runs the CI checks. `make signoff` rebuilds the block from a
clean checkout to GDS and runs the whole sign-off, which takes hours.
