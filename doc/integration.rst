.. ==========================================================================
.. integration.rst : Chert-ROI datasheet for chip integration
.. ==========================================================================

===========================
Chert-ROI integration notes
===========================

1 Design
========

Chert-ROI is the camera region-of-interest readout engine of a neutral-atom
array controller. It is delivered as one flat hard block in IHP SG13G2 with
eight SRAM macros of the kit inside, one supply pair and two asynchronous
clocks. Its function, ports and registers are given in the specification and
the interface specification. These notes give what the chip needs to place,
power, clock, constrain and test the block.

This is release 1.2 of the block, commit ``d032794``. Figures that come
from a run name it. Unless a section says otherwise, they come from run RL3,
the release run, or from run C8, the recording run of the same flow at
commit ``24bb2ba``, whose final products are the same files (section 12).
Section 12 gives RL3's verdict and lists what the sign-off does not judge.
Release 1.2 replaces release 1.1 (commit ``3bd5257``, run RL2) and release
1.0 (commit ``b00139f``, run RL1) without a change to the chip: section 1.1
lists what changed from 1.0 to 1.1, and section 1.2 what changed from 1.1
to 1.2.

Section 13 describes the compact derivative, release 2.0. It is the same
block in a smaller outline, with its own pins on the west and east edges,
its own clock insertion delay and its own views, and it does not replace
release 1.0, 1.1 or 1.2 in a chip.

1.1 Changes from release 1.0
----------------------------

Release 1.1 is a power and clock-tree recovery of release 1.0. The RTL, the
function, the registers, the outline, the pins, the supply straps, the
layers left to the chip, the clock and reset rules, the port budgets and the
scan chains are those of release 1.0, and the views are the same files
under the same names. A chip built for 1.0 to the port budgets of section 8
takes 1.1 unchanged. The figures that the chip sees are listed below.

=============================================  ================  ================  ==========
figure                                         1.0 (RL1)         1.1 (RL2)         section
=============================================  ================  ================  ==========
mean ``clk`` register latency, slow / fast     3.454 / 1.425 ns  3.513 / 1.474 ns  6
``clk`` register latency range, slow           3.094 to 3.761    3.353 to 3.790    6
``clk`` register latency range, fast           1.278 to 1.547    1.391 to 1.605    6
mean ``reg_clk`` latency, slow / fast          0.741 / 0.311 ns  0.748 / 0.314 ns  6
earliest macro clock pin before the mean       0.508 ns          0.406 ns          12
standard-cell power at full load, typical      52.08 mW          48.22 mW          11
sign-off power over the full-load span         102.87 mW         98.98 mW          11
worst setup slack, func, slow                  +0.237 ns         +0.525 ns         12
worst hold slack, fast                         +0.084 ns         +0.084 ns         12
port-register clock skew                       0.307 ns          0.277 ns          12
standard-cell area                             660,505 um2       645,377 um2
=============================================  ================  ================  ==========

The mean insertion delays moved by less than 0.06 ns, within the 0.1 ns
that the specification allows a drop-in replacement, and the chip's
constraints of section 8 need no change. The clock tree has fewer, smaller
buffers and no band roots, so its spread over the registers is smaller and
the block draws 3.9 mW less at full load. The Liberty models have the same
pins and arcs as 1.0's, but their values moved with the registers behind
each port: at the slow corner the clock-to-output delay of ``res_sum`` by
up to +0.52 ns, the hold and setup constraints of ``pix_data`` by +0.63
and -0.65 ns, those of ``scan_in[0..6]`` by up to 0.80 ns (``make
liberty-compare`` lists every arc kind). The port budgets of section 8,
which the sign-off times, hold as before, but a chip-level timing run must
read 1.1's models. The GDS writes each sub-cell that the two SRAM
libraries share once (section 10). Two builds of one commit at the flow's
pinned thread count now give the same layout, and section 12 gives the
checksums by which a rebuild can be told from the release.

1.2 Changes from release 1.1
----------------------------

Release 1.2 mends the pixel port. In releases 1.0 and 1.1 ``pix_ready``
stayed high in the cycle after the last beat of a drained image whose end
the window stage's counters did not foresee: a window of one beat, or a
last line cut short by ``pix_eol``. The next image's first beat was then
accepted ahead of the drain and waited in the input buffer, and that
image's first and last results came 77 and 140 cycles after its last beat
(79 and 142 with ``LANES`` = 2). In release 1.2 ``pix_ready`` falls behind
the last beat of every drained image, however the image ends (interface
specification, section 2.1), and every image's results come within the
limits of section 3.5 of that document. A camera that holds its beat while
``pix_ready`` is low, as the port's handshake asks, needs no change.

The outline, the pins, the supply straps, the layers left to the chip, the
clock and reset rules, the port budgets, the modes and the scan chains are
those of release 1.1, and the views are the same files under the same
names. The block was laid out again by 1.1's flow from the mended RTL,
with three fixes to its ECO and GDS stages. The figures that the chip sees
are listed below.

=============================================  ================  ================  ==========
figure                                         1.1 (RL2)         1.2 (C8, RL3)     section
=============================================  ================  ================  ==========
mean ``clk`` register latency, slow / fast     3.513 / 1.474 ns  3.385 / 1.424 ns  6
``clk`` register latency range, slow           3.353 to 3.790    3.232 to 3.617    6
``clk`` register latency range, fast           1.391 to 1.605    1.353 to 1.527    6
mean ``reg_clk`` latency, slow / fast          0.748 / 0.314 ns  0.774 / 0.322 ns  6
earliest macro clock pin before the mean       0.406 ns          0.371 ns          12
standard-cell power at full load, typical      48.22 mW          48.23 mW          11
sign-off power over the full-load span         98.98 mW          99.01 mW          11
worst setup slack, func, slow                  +0.525 ns         +0.540 ns         12
worst hold slack, fast                         +0.084 ns         +0.091 ns         12
port-register clock skew                       0.277 ns          0.227 ns          12
standard-cell area                             645,377 um2       648,770 um2
=============================================  ================  ================  ==========

The mean ``clk`` insertion delay is 0.128 ns shorter than 1.1's at the
slow corner and 0.069 ns shorter than 1.0's (3.454 ns), within the 0.1 ns
of 1.0's that the specification allows a drop-in replacement; at the fast
corner it is 0.001 ns shorter than 1.0's. The ``reg_clk`` delays are
0.033 and 0.011 ns longer than 1.0's. The chip's constraints of section 8
need no change. The Liberty models have the same pins and arcs as 1.0's
and 1.1's. ``pix_valid``, ``pix_sof`` and ``pix_eol`` now also reach the
``pix_ready`` flop through the window stage, so their setup constraints at
the slow corner grew by up to 2.56 ns (``pix_sof``), 2.28 ns (``pix_eol``)
and 1.67 ns (``pix_valid``) against 1.0's (``make liberty-compare``), and
the clock-to-output delay of ``res_sum`` moved by up to +0.41 ns. The
sign-off times the input budget of section 8 on these paths, and it holds,
but a chip-level timing run must read 1.2's models. The models leave
``scan_en`` free, and its arcs moved by up to 18.58 ns: 1.0's model gave
it a setup constraint to ``clk`` of 20.48 ns at the slow corner and 1.2's
gives 1.90 ns. The cause was not traced. The chip holds ``scan_en`` low
in functional operation and high while shifting (section 9), as the
block's own constraints do.

2 Outline and origin
====================

The block is a rectangle, and its origin is the south-west corner of the die.
Every coordinate in these notes is in um from that corner, with the block in
R0. The outline is fixed and is listed below.

==================  ==========================================================
item                value
==================  ==========================================================
die                 2,450.88 x 1,546.02 um, 3,789,109 um2
core                2,431.68 x 1,523.34 um, lower-left corner at (9.60, 11.34)
placement site      ``CoreSite``, 0.48 x 3.78 um, 403 rows
data flow           west (pixel input) to east (results)
==================  ==========================================================

The margin between core and die holds no cells. The signal pins lie on the
die edge, and the supply straps span the core height (section 3).

3 Pins
======

The tables of this section are generated from the final DEF of run C1
(commit ``c98ff88``) by ``flow/pin_table.py`` and are not edited by hand.
Written again from the final DEFs of runs RL1, RL2 and RL3, they are the same.
They are written again, in place of the marked block, with ``python3
flow/pin_table.py build/chert_roi/6_final.def doc/integration.rst``.

.. pin tables begin: written by flow/pin_table.py from the final DEF, not edited by hand

The 312 signal pins are listed below by edge. A position is the centre of the
pin along its edge, in um from the south-west corner of the die, and a bus is
given from its lowest to its highest bit.

=====  ===============  =========  ======  ==================  ==========
edge   ports            direction  layer   position (um)       pitch (um)
=====  ===============  =========  ======  ==================  ==========
west   pix_data[63:32]  input      Metal3  688.38 to 766.50    2.52
west   pix_eol          input      Metal3  769.02
west   pix_sof          input      Metal3  771.54
west   pix_ready        output     Metal3  774.06
west   pix_valid        input      Metal3  776.58
west   pix_data[31:0]   input      Metal3  779.10 to 857.22    2.52
north  scan_in[7:0]     input      Metal2  811.68 to 804.96    0.96
north  scan_en          input      Metal2  812.64
north  test_mode        input      Metal2  813.60
north  rst_n            input      Metal2  814.56
north  clk              input      Metal2  815.52
north  scan_out[7:0]    output     Metal2  823.20 to 816.48    0.96
east   res_sum[127:64]  output     Metal3  219.24 to 113.40    1.68
east   res_sum[63:0]    output     Metal3  1321.74 to 1427.58  1.68
east   res_valid        output     Metal3  1429.26
east   res_ready        input      Metal3  1430.94
east   res_last         output     Metal3  1432.62
east   res_slot[1:0]    output     Metal3  1435.98 to 1434.30  1.68
east   res_group[5:0]   output     Metal3  1446.06 to 1437.66  1.68
south  reg_clk          input      Metal2  1949.28
south  reg_rst_n        input      Metal2  1951.20
south  reg_req          input      Metal2  1953.12
south  reg_we           input      Metal2  1955.04
south  reg_addr[14:0]   input      Metal2  1983.84 to 1956.96  1.92
south  reg_wdata[31:0]  input      Metal2  2045.28 to 1985.76  1.92
south  reg_ack          output     Metal2  2047.20
south  reg_err          output     Metal2  2049.12
south  reg_rdata[31:0]  output     Metal2  2110.56 to 2051.04  1.92
=====  ===============  =========  ======  ==================  ==========

Every signal pin is a rectangle at the die edge (Metal2 0.20 x 1.00 um on the
north and south edges, Metal3 1.00 x 0.20 um on the west and east edges, width
by height).

The supply pins are the straps listed below. Each strap spans the height
given, and x is the range of the strap centres.

===  =========  ======  ==========  ==========  ================  ================
net  layer      straps  width (um)  pitch (um)  x (um)            y (um)
===  =========  ======  ==========  ==========  ================  ================
VDD  TopMetal1  32      2.20        75.60       61.00 to 2404.60  11.12 to 1535.31
VSS  TopMetal1  32      2.20        75.60       23.20 to 2366.80  10.71 to 1534.90
===  =========  ======  ==========  ==========  ================  ================

.. pin tables end

The pixel pins face the camera receiver on the west, and the result pins face
the discriminator on the east. The register port, with ``reg_clk`` and
``reg_rst_n``, is on the south edge. ``clk``, ``rst_n`` and the test pins are
on the north edge.

4 Supplies and power grid
=========================

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal and
between 1.08 V and 1.32 V over its corners. The macros' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are joined to it inside the block. Its pins
are the TopMetal1 straps of section 3, which run over the whole core height.
The chip connects its own grid to them from TopMetal2 through TopVia2, on
every strap.

The grid inside the block is made of the layers listed below.

===============  =========================================================
layer            use
===============  =========================================================
Metal1           0.44 um rails along every row of standard cells
Metal5           5.0 um straps at 50 um pitch over each macro, crossing
                 the macros' Metal4 supply pins in both supply bands
TopMetal1        2.20 um straps at 75.60 um pitch, the supply pins
via stacks       from each Metal1 rail and Metal5 strap up to TopMetal1
===============  =========================================================

The block's static IR drop is judged by the sign-off from ideal supplies at
the TopMetal1 pins, against a limit of 3% on each rail. The sign-off takes
the power for it over the full-load span of the workload run (section 11).
Over that span run C8 gave 0.096% (1.15 mV) on VSS and 0.113% (1.35 mV) on
VDD. The chip's own drop down to the block's pins adds to the block's.

5 Keep-outs and layers left to the chip
=======================================

The block uses the layers up to TopMetal1 over its whole outline, and the
chip must route nothing of its own there on those layers. The layers are
listed below.

===============  ==================================  =======================================
layer            in the block                        left to the chip
===============  ==================================  =======================================
Metal1           cell pins and rails                 nothing over the block
Metal2 to 5      signal routes, Metal5 macro straps  nothing over the block
TopMetal1        supply straps (pins)                connection to the straps only
TopMetal2        nothing                             all of it, for the chip's grid and
                                                     signals over the block
===============  ==================================  =======================================

The block contains filler cells but no metal fill, and its own DRC deck did
not judge metal density. The chip's fill must therefore cover the block on
every metal layer, and the chip's density check must include it.

No keep-out beyond the die outline is needed. The signal pins sit at the die
edge, so the chip must leave room outside each edge to reach them on the
pin's layer.

6 Clocks
========

The block has two clocks, which are asynchronous to each other. They may
come from unrelated sources, because every transfer between them passes the
two-flop synchronisers of the register handshake. Their constraints are
listed below.

=============  =======  ==================  ===========  ===========
clock          mode     period              setup unc.   hold unc.
=============  =======  ==================  ===========  ===========
``clk``        func     9.433 ns (106 MHz)  280 ps       50 ps
``reg_clk``    func     20 ns (50 MHz)      600 ps       50 ps
both           shift    40 ns (25 MHz)      600 ps       50 ps
=============  =======  ==================  ===========  ===========

The jitter of the chip's clocks must fit within the setup uncertainty. Each
clock pin is timed as driven by ``sg13g2_buf_4``.

The insertion delays from each clock pin to the clock pins of the registers
and of the macros are listed below for run RL3. They were measured on its
final database with the slow and fast parasitics of section 10, without
the 5% derate, in a session with one corner alone loaded. ``make views``
writes them to ``chert_roi_latency_slow.txt`` and
``chert_roi_latency_fast.txt`` in the build folder. Each
figure is the latest rising arrival at a clock pin, and the twelve macro
pins are the clock pins of the four single-port and the four two-port
macros.

=======  ===========  ==========  =====  =========  =========  =========
corner   clock        sinks       count  min (ns)   mean (ns)  max (ns)
=======  ===========  ==========  =====  =========  =========  =========
slow     ``clk``      registers   3,319  3.232      3.385      3.617
slow     ``clk``      macro pins  12     3.014      3.098      3.207
slow     ``reg_clk``  registers   92     0.731      0.774      0.786
fast     ``clk``      registers   3,319  1.353      1.424      1.527
fast     ``clk``      macro pins  12     1.263      1.306      1.349
fast     ``reg_clk``  registers   92     0.307      0.322      0.327
=======  ===========  ==========  =====  =========  =========  =========

The eight macros sit on ``clk`` and are clocked early on purpose, because
their long input hold times at the slow corner would otherwise need long
delay chains at their pins. This is internal to the block, and the chip sees
only the register figures at the ports.

7 Resets
========

Both resets are active low, asserted asynchronously and released through
two-flop synchronisers in their own domains. Each acts on its own domain
alone, and no port accepts a transfer while the logic behind it is in reset.
Their minimum lengths and effects are listed below.

=============  ==============  ===============================================================
reset          minimum length  effect
=============  ==============  ===============================================================
``rst_n``      60 ns           Core domain. ``pix_ready`` and ``res_valid`` are low, and
                               register requests are answered with ``reg_err``, also for
                               four ``reg_clk`` cycles after release. After release the
                               control registers and the result buffer are at their reset
                               values, ``pix_ready`` stays low for the 256-cycle clear of the
                               accumulators, and the table contents are undefined.
``reg_rst_n``  60 ns           Register-port domain. ``reg_ack`` and ``reg_err`` are low, and
                               a transfer in progress is abandoned without an answer. The
                               pixel and result ports keep running.
both           60 ns each      Any order and any overlap. Each side waits for the other to
                               be idle before it starts a new transfer.
=============  ==============  ===============================================================

The 60 ns are three ``reg_clk`` periods, which also cover six ``clk``
periods. A host must load the tables again after a core reset, and must drop
or restart a transfer after a register-port reset. The full rules are in the
specification, section 9, and the interface specification, section 5.

In test mode (``test_mode`` high) each reset synchroniser is bypassed and the
raw reset pin drives its domain directly.

8 Port budgets
==============

Every input and output budget counts from the mean clock arrival at the
block's registers, not from the clock pin. The chip must therefore add the
insertion delay of section 6 to its own clock arrival at the block's clock
pin. The budgets of the functional mode are listed below. They are the
outside delays, so the block meets its paths with the rest of the period.

===================  ===========  ===========  ===========  =========  ============
interface            clock        input max    output max   load       driver
===================  ===========  ===========  ===========  =========  ============
``pix_*``            ``clk``      3.8 ns       3.8 ns       10 fF      ``sg13g2_buf_2``
``res_*``            ``clk``      4.7 ns       4.7 ns       30 fF      ``sg13g2_buf_2``
``reg_*``            ``reg_clk``  9.0 ns       9.0 ns       10 fF      ``sg13g2_buf_2``
scan bits 0 to 6     ``clk``      3.8 ns       3.8 ns       10 fF      ``sg13g2_buf_2``
scan bit 7           ``reg_clk``  3.8 ns       3.8 ns       10 fF      ``sg13g2_buf_2``
===================  ===========  ===========  ===========  =========  ============

Every minimum delay is 0 ns from the same reference, so the chip's registers
at these ports must be clocked no earlier than the block's mean arrival.
``scan_en`` and ``test_mode`` are held at 0 in this mode. The raw resets have no port budget. Their paths into the
synchronisers are bounded by a maximum delay of 9.4 ns inside the block.

In scan shift both clocks run at 40 ns. The scan ports then have 10 ns input
and output budgets against the clock of their chain, and the functional ports
keep the budgets of the table above. ``scan_en`` and ``test_mode`` are held
at 1.

9 Test
======

9.1 Scan chains
---------------

Every flop is a scan flop on one of eight chains, and each chain stays in
one clock domain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The
chains of run RL3, from its scan stitching report, are listed below.

=======  ===========  =====  =============================
chain    clock        flops  ports
=======  ===========  =====  =============================
0 to 5   ``clk``      474    ``scan_in[0..5]``, ``scan_out[0..5]``
6        ``clk``      475    ``scan_in[6]``, ``scan_out[6]``
7        ``reg_clk``  92     ``scan_in[7]``, ``scan_out[7]``
=======  ===========  =====  =============================

For shift, ``test_mode`` and ``scan_en`` are held high and both clocks run at
25 MHz from the tester. Every clock gate is then transparent and every memory
enable is held low, so shifting never writes a macro. One load of the longest
chain takes 475 cycles, 19.0 us at 40 ns. Capture is not timed as a mode of
its own. Its paths are the functional paths, which ``func`` times at
106 MHz, apart from the raw resets, which bypass their synchronisers in test
mode.

9.2 Memory test
---------------

The SRAM macros' BIST ports are tied inactive inside the block, and no BIST
pin reaches the boundary. The memories are tested through the register
port, which reaches every word of all eight macros while the block is idle.
A march test writes and reads the four pixel tables as 64-bit words in two
halves and the four accumulators as 32-bit words. The address map is in the
interface specification, section 4.2. The testbench runs such a march over
all eight macros.

10 Views
========

The views handed to the chip are listed below with their corners and the
make target that writes them. Every file is written to the build folder
(``build/chert_roi``) under the name given.

===================================  ==========  ==========================================  ========================
file                                 corner      content                                     make target
===================================  ==========  ==========================================  ========================
``6_final.gds``                      none        layout with the SRAM macros, no metal fill  ``make gds``
``chert_roi.lef``                    none        abstract with outline, pins, obstructions   ``make views``
``chert_roi_slow.lib``               slow        Liberty timing model                        ``make views``
``chert_roi_fast.lib``               fast        Liberty timing model                        ``make views``
``6_final.v``                        none        final gate-level netlist with scan flops    ``make finish``
                                                 and chains
``chert_roi_power.v``                none        the same netlist with ``VDD`` and ``VSS``   ``make views``
                                                 on every cell and macro
``6_final_slow.spef``                slow        parasitics, capacitance times 1.12          ``make finish``
``6_final_fast.spef``                fast        parasitics, capacitance times 0.88          ``make finish``
``6_final_typ.spef``                 typical     parasitics as extracted                     ``make finish``
``chert_roi_func_slow.sdc``          slow        stand-alone constraints of ``func``         ``make views``
``chert_roi_func_fast.sdc``          fast        stand-alone constraints of ``func``         ``make views``
``chert_roi_shift_slow.sdc``         slow        stand-alone constraints of ``shift``        ``make views``
``chert_roi_shift_fast.sdc``         fast        stand-alone constraints of ``shift``        ``make views``
``chert_roi_latency_slow.txt``       slow        clock insertion delays (section 6)          ``make views``
``chert_roi_latency_fast.txt``       fast        clock insertion delays (section 6)          ``make views``
``power_figures.txt``                typical     power figures (section 11)                  ``make power-figures``
===================================  ==========  ==========================================  ========================

Each Liberty model is written in a session with its own corner alone
loaded, and each SDC file has the port budgets of section 8 resolved as
numbers for its corner, so it reads nothing from outside.

The GDS contains the layout of the SRAM macros in full, copied from the
kit's files and not referenced. Twelve edge, corner and tap cells of the
SRAM libraries are empty in the kit's own files and stay empty. 37 sub-cells
appear in both SRAM files under the same name. Each is written once, after
a check that both copies hold the same shapes, instances and texts; in
release 1.0 each such cell held every shape twice.

The parasitics come from one OpenRCX extraction of the final layout. The
slow and fast files scale its ground and coupling capacitance by 1.12 and
0.88 and keep its resistance, which matches the corners that the sign-off
extracts for itself. The typical file is the nominal extraction.

The corners are listed below. The standard cells and the macros are
characterised at slightly different fast temperatures, and the fast views
use both as the kit gives them.

=========  ========================================  ==================================
corner     standard cells                            macros
=========  ========================================  ==================================
slow       ``slow_1p08V_125C``                       ``slow_1p08V_125C``
typical    ``typ_1p20V_25C``                         ``typ_1p20V_25C``
fast       ``fast_1p32V_m40C``                       ``fast_1p32V_m55C``
=========  ========================================  ==================================

11 Power
========

The power of the block in its three usual states is listed below. It was
measured on the final netlist of run RL3 with its typical parasitics, at the
typical corner (``typ_1p20V_25C``, 1.20 V, 25 C), by ``make
power-figures``. The activity comes from the testbench's workload run on
that netlist, in one window for each state. Full load is the sustained span
of back-to-back 64 x 64 images with ``res_ready`` held high. In both idle
states the clocks run at 106 MHz and 50 MHz and no pixel beat arrives, first
with nothing armed and then with an image armed and waiting for ``pix_sof``.
Cells are the standard cells with the clock tree, and macros the eight
SRAMs.

==============  ==========  ==========  ==========  ==================
state           cells       macros      total       cells of full load
==============  ==========  ==========  ==========  ==================
full load       48.230 mW   50.449 mW   98.678 mW   100%
idle, unarmed   2.419 mW    0.004 mW    2.423 mW    5.0%
idle, armed     2.420 mW    0.004 mW    2.424 mW    5.0%
==============  ==========  ==========  ==========  ==================

In both idle states the three root clock gates are off, and what remains is
the clock tree up to them, the ungated control flops and leakage. An armed
image does not open the pixel path before its first ``pix_sof``, so the two
idle states draw the same power. The simulation has no cell delays, so
glitch power is left out.

The sign-off judges its own power figure over the same full-load span of
the workload run, between the testbench's ``load_start_ns`` and
``load_end_ns`` marks. Run C8 gave 99.01 mW over that span at the typical
corner, with the sign-off's own extraction (macros 50.58 mW, clock
10.14 mW). Release 1.1 missed its targets for this figure (97.6 mW) and
for the standard cells at full load (46.87 mW), and release 1.2 reports
both against 1.1's figures (98.98 and 48.22 mW): they are 0.03 and
0.01 mW higher. What remains is set by the registers, their clock pins
and the logic of the RTL under the workload.

12 Sign-off state
=================

Release 1.2 is commit ``d032794``, signed off by run RL3. RL3 built the
flow and the views in a fresh clone of ``24bb2ba`` with an empty build
folder, beside run C8; the clone was then brought to ``d032794``, whose
commits after ``24bb2ba`` add run records and documents only, so its
``make signoff``, without ``--record``, redid no flow stage (every stage's
input hash was unchanged) and ran the sign-off and the project's own
checks. It gave SIGNOFF PASS: 31 checks that apply passed in both
modes at every corner, the record check among them (every main figure
within 2% of the committed record of run C8), none was pending, and the
own checks passed on the same products, the check of the views and the
image-end sweep included. ``signoff run signoff/chert_roi.toml
--release`` then gave SIGNOFF PASS (31 passed) on the same build with nothing open. Its
worst setup slack is +0.540 ns (func, slow corner), its worst hold slack
+0.091 ns (fast corner), and its port-register clock skew 0.227 ns against
0.5 ns. The views of a hand-off are built by ``make views`` from this
commit.

The earliest macro clock pin arrives 0.371 ns before the register mean at
the slow corner (section 6), within the 0.5 ns that the specification allows
for in its macro hold budget (release 1.1: 0.406 ns; 1.0: 0.508 ns); every
macro pin passes the sign-off's setup and hold at each corner.

The sign-off's release run ran 590 rules of the kit's DRC deck,
leaving the kit's extra rules out, as it does for a release of over 10,000
cells; the run of ``make signoff`` beside it ran 862 rules on the same GDS
and found no violation.

A build of this commit at the flow's thread count of four repeats the
release. ``flow/release_sums.py`` (``make release-sums``) reads a build
folder and prints the checksums of its final products, as written and
without the dates that each build writes. Run RL3's are listed below. Run
C8, the recording run of the same flow at commit ``24bb2ba``, gave the same
second column, and every view of section 10 but the GDS and the SPEF files,
which differ in their dates alone, is byte-identical to C8's.

=====================  ====================================  ====================================
file                   md5 as written                        md5 without dates
=====================  ====================================  ====================================
``6_final.def``        ``cb751825ef20a036ce997c986eb001dd``  ``cb751825ef20a036ce997c986eb001dd``
``6_final.v``          ``6aa7824e0b802c0fb5250c39944e6b56``  ``6aa7824e0b802c0fb5250c39944e6b56``
``6_final.gds``        ``65c2e8b004422a910085e3e93344132f``  ``51d4a242d2f6ad123cd2161447460dc2``
``6_final_slow.spef``  ``8c9017b2a2b6e3d12a566b9f10bde8f0``  ``6d0529c8ebc6683221c3dd0d09ec5db6``
``6_final_fast.spef``  ``ebe8cf50a3ceaf1ee175d078c409b779``  ``ad0562baf7e4a0fd8951147a913bc2f1``
``6_final_typ.spef``   ``30021cc1b2478e045b96e27bf4f736c3``  ``d9ece22a106b1195d719b9eaa4668bfe``
=====================  ====================================  ====================================

Releases 1.1 and 1.0 stay buildable from their commits (``git checkout
3bd5257`` or ``b00139f``, then ``make signoff``). Release 1.1 was signed
off by run RL2 with the same checks (31 passed, worst setup slack
+0.525 ns, worst hold slack +0.084 ns; its release checksums were
``2262fac2`` for the final DEF and ``e455643f`` for the netlist), and
release 1.0 by run RL1 (31 passed, +0.237 ns and +0.084 ns). Both keep the
pixel-port fault of section 1.2.

Some properties are not judged by the sign-off at all. They are listed below.

==================================  ==========================================  ==========================
item                                figure                                      state
==================================  ==========================================  ==========================
metal density                       no metal fill drawn                         not judged by the drc
                                                                                check, left to the chip
glitch power                        not in the figures of section 11            not measured
SRAM macro layouts                  the kit's cells, taken as black boxes       not checked inside by drc
                                                                                or lvs
==================================  ==========================================  ==========================

The block is signed off when one whole sign-off run gives SIGNOFF PASS and
the project's own checks pass.

13 Compact derivative (release 2.0)
===================================

The compact derivative is the block of sections 1 to 12 in an outline 22%
smaller, for a chip with less room. Its RTL, synthesised netlist, function
and registers are those of release 1.2, and so are its pin names, the
order of the pins along each edge, its clocks, resets, port budgets, modes,
corners and scan rules. It is built with ``make CONFIG=chert_roi_compact``
into ``build/chert_roi_compact`` and signed off with the configuration
``signoff/chert_roi_compact.toml``. Its outline is derived in the
specification, section 19.

The derivative is not a drop-in replacement for release 1.0, 1.1 or 1.2 and has
views of its own. Where this section refers to sections 2 to 12, the rule
given there also holds for the derivative. Release 2.0 is made by the derivative's release run, whose
figures complete this section (section 13.6).

13.1 Outline and origin
-----------------------

The block is a rectangle in R0 with its origin at the south-west corner of
the die, as in section 2. The outline keeps the width of releases 1.x and
their margins, with 313 rows of core, and is listed below.

==================  ==========================================================
item                value
==================  ==========================================================
die                 2,450.88 x 1,205.82 um, 2,955,320 um2
core                2,431.68 x 1,183.14 um, lower-left corner at (9.60, 11.34)
placement site      ``CoreSite``, 0.48 x 3.78 um, 313 rows
data flow           west (pixel input) to east (results)
==================  ==========================================================

The die is 340.20 um lower than that of releases 1.x and its area 22.0%
smaller. The starting utilization is 68.06% against 52.86% in 1.x. The
margin between core and die holds no cells.

13.2 Pins
---------

The names, directions, layers and sizes of the pins are those of section 3,
and the pins keep their edges and their order along each edge. The north
and south pins keep their positions. The pixel pins on the west edge stay
along the channel between the table rows, and the result pins on the east
edge stay north and south of the accumulator column, so both groups lie
further south than in 1.x.

The tables of this section are generated by ``flow/pin_table.py`` from the
derivative's layout after its power grid stage (``2_3_pdn.odb`` of the
floorplan trial, run T1, written as DEF) and are not edited by hand. The
signal pins are placed at the floorplan and the supply straps at the power
grid, and neither moves later. The 312 signal pins of the floorplan stage
are the same as those listed, and release 1.1's tables written from its
power grid stage are the same as those from its final DEF (run RL2). The
tables are written again from the release run's final DEF, in place of the
marked block, with ``python3 flow/pin_table.py --block "compact pin tables"
build/chert_roi_compact/6_final.def doc/integration.rst``.

.. compact pin tables begin: written by flow/pin_table.py from 2_3_pdn.def, not edited by hand

The 312 signal pins are listed below by edge. A position is the centre of the
pin along its edge, in um from the south-west corner of the die, and a bus is
given from its lowest to its highest bit.

=====  ===============  =========  ======  ==================  ==========
edge   ports            direction  layer   position (um)       pitch (um)
=====  ===============  =========  ======  ==================  ==========
west   pix_data[63:32]  input      Metal3  518.70 to 596.82    2.52
west   pix_eol          input      Metal3  599.34
west   pix_sof          input      Metal3  601.86
west   pix_ready        output     Metal3  604.38
west   pix_valid        input      Metal3  606.90
west   pix_data[31:0]   input      Metal3  609.42 to 687.54    2.52
north  scan_in[7:0]     input      Metal2  811.68 to 804.96    0.96
north  scan_en          input      Metal2  812.64
north  test_mode        input      Metal2  813.60
north  rst_n            input      Metal2  814.56
north  clk              input      Metal2  815.52
north  scan_out[7:0]    output     Metal2  823.20 to 816.48    0.96
east   res_sum[127:64]  output     Metal3  134.40 to 28.56     1.68
east   res_sum[63:0]    output     Metal3  1066.80 to 1172.64  1.68
east   res_valid        output     Metal3  1174.32
east   res_ready        input      Metal3  1176.00
east   res_last         output     Metal3  1177.68
east   res_slot[1:0]    output     Metal3  1181.04 to 1179.36  1.68
east   res_group[5:0]   output     Metal3  1191.12 to 1182.72  1.68
south  reg_clk          input      Metal2  1949.28
south  reg_rst_n        input      Metal2  1951.20
south  reg_req          input      Metal2  1953.12
south  reg_we           input      Metal2  1955.04
south  reg_addr[14:0]   input      Metal2  1983.84 to 1956.96  1.92
south  reg_wdata[31:0]  input      Metal2  2045.28 to 1985.76  1.92
south  reg_ack          output     Metal2  2047.20
south  reg_err          output     Metal2  2049.12
south  reg_rdata[31:0]  output     Metal2  2110.56 to 2051.04  1.92
=====  ===============  =========  ======  ==================  ==========

Every signal pin is a rectangle at the die edge (Metal2 0.20 x 1.00 um on the
north and south edges, Metal3 1.00 x 0.20 um on the west and east edges, width
by height).

The supply pins are the straps listed below. Each strap spans the height
given, and x is the range of the strap centres.

===  =========  ======  ==========  ==========  ================  ================
net  layer      straps  width (um)  pitch (um)  x (um)            y (um)
===  =========  ======  ==========  ==========  ================  ================
VDD  TopMetal1  32      2.20        75.60       61.00 to 2404.60  11.12 to 1195.11
VSS  TopMetal1  32      2.20        75.60       23.20 to 2366.80  10.71 to 1194.70
===  =========  ======  ==========  ==========  ================  ================

.. compact pin tables end

13.3 Supplies and power grid
----------------------------

The supply pair, its voltages and the joining of the macros' supply pins
are those of section 4. The grid has the same layers, widths and pitches as
in releases 1.x: 0.44 um Metal1 rails along every row, 5.0 um Metal5 straps
at 50 um pitch over each macro, and 2.20 um TopMetal1 straps at 75.60 um
pitch, which are the supply pins. Because the outline keeps 1.x's width,
the TopMetal1 straps stand at the same x positions as in 1.x. They run over
the derivative's core height (section 13.2), and the chip connects its grid
to them from TopMetal2 through TopVia2 on every strap. The layers in the
block, the layers left to the chip and the keep-outs are those of
section 5.

13.4 Changes from release 1.2
-----------------------------

A chip laid out for release 1.0, 1.1 or 1.2 cannot take the derivative
unchanged, because its outline, its west and east pin positions, its clock
insertion delay and its views differ. They are listed below against those
of release 1.2.

=========================  ======================  ===================================
item                       release 1.2             derivative
=========================  ======================  ===================================
outline                    section 2               section 13.1, 340.20 um lower
west and east pins         section 3               section 13.2, moved south
north and south pins       section 3               the same positions
supply straps              section 3               the same x, width and pitch
clock insertion delay      section 6               the derivative's, section 13.6
port budgets               section 8               the same, from its mean arrival
views                      ``build/chert_roi``     ``build/chert_roi_compact``
=========================  ======================  ===================================

The clock tree of ``clk`` is built for the smaller outline, without the
trunk delay that kept the insertion delay of 1.1 and 1.2 at 1.0's. The port budgets of
section 8 count from the block's mean register clock arrival, so a chip
must add the derivative's insertion delay, not 1.x's, to its own clock
arrival at the block's clock pins. The views carry the file names of
section 10 and name the cell ``chert_roi``, as those of 1.x do, so a chip
reads the views of one configuration only.

13.5 Spare cells and changes after tape-out
-------------------------------------------

The derivative holds no spare cells, as releases 1.x hold none. Every cell
of the block serves its function, and every flop is a scan flop on one of
the eight chains. A change to the block after tape-out therefore needs new
base layers, not a change of the metal layers alone.

13.6 Figures of the release run
-------------------------------

The figures that need the routed block are given by the derivative's
release run and are not yet listed. It adds the subsections listed below,
each laid out as the section of release 1.2 named beside it.

- 13.7 Clocks, with the insertion delays of ``clk`` and ``reg_clk`` at the
  slow and fast corners in the table form of section 6. ``make check-views
  CONFIG=chert_roi_compact`` holds the derivative's latency reports to this
  table and fails until it is given.
- 13.8 Port timing, with the worst setup and hold slacks and the
  port-register clock skew (section 12).
- 13.9 Power, at full load and in both idle states, with the sign-off's
  power over the full-load span (section 11).
- 13.10 IR drop, the static drop on each rail at full load (section 4).
- 13.11 Scan chains, with the length of each chain and the load time of the
  longest (section 9.1).
- 13.12 Sign-off state, with the verdict and the release checksums
  (section 12).
