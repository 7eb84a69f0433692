.. ==========================================================================
.. synthesis_lanes.rst : first synthesis and the choice of LANES
.. ==========================================================================

==========================================
Run S1 to R1: first synthesis and LANES
==========================================

The first full-size synthesis of ``chert_roi`` (``flow/synth.tcl``, delay
mapping at the slow corner, commit ``4d7c262``) measured the units below.
Cells are counted as in the flat netlist, and the column without buffers
leaves out the buffers that ABC inserts, which the placement stage removes.

=======================  =========  ========  =========  ==============
unit                     instances  cells     buffers    without buffers
=======================  =========  ========  =========  ==============
scatter array            1          19,644    1,464      18,180
correction lanes         4          11,361    503        10,858
accumulators             4          4,000     108        3,892
bank sums                4          1,796     0          1,796
control                  1          970       75         895
window                   1          844       37         807
output buffer            1          468       16         452
table read and capture   1          449       2          447
token stages             9          414       0          414
input buffer             1          244       8          236
register port            1          239       4          235
clock gates              63         63        0          63
other                                82        0          82
flat netlist                         40,566    2,217      38,347
=======================  =========  ========  =========  ==============

The same script on a copy of the RTL with ``LANES`` = 2 gave 24,336 cells,
23,054 without buffers and ties, and 346,912 um2 of cell area.

Against the planned 31,000 cells, ``LANES`` = 4 lies 7,347 cells over and
``LANES`` = 2 lies 7,946 cells under, counting without buffers and ties as
the sign-off size check does. ``LANES`` = 4 is the nearer and also gives the
full rate of one beat per cycle, so it is kept. The scatter array is the
main excess over the plan's 12,500 cells, because the kit has no full-adder
cell and each carry-save adder is built from XOR and majority gates.

An area-mapped scatter array and correction lanes (scratch run S3) gave
30,956 cells and kept placed timing (WNS +0.643 ns), but the smaller outline
narrowed the south-east corner, and the global-route estimate showed 918
overflows there against none with delay mapping. Delay mapping is kept.

Figures before and after, at placement.

=====================  ===========  ===========  =============
figure                 R1 (delay)   S3 (area)    LANES = 2
=====================  ===========  ===========  =============
cells                  40,566       30,956       24,336
cell area (um2)        516,492      442,084      346,912
placed WNS (ns)        +0.619       +0.643       not placed
global-route overflow  0            918          not placed
=====================  ===========  ===========  =============
