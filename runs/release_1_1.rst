.. ==========================================================================
.. release_1_1.rst : power split, clock tree and power recovery of 1.1
.. ==========================================================================

=====================================
Chert-ROI release 1.1 recovery runs
=====================================

Release 1.1 recovers power and clock-tree margin from release 1.0 without
changing the RTL, the outline, the pins or the insertion delay
(specification, section 18). The runs below split 1.0's power, change the
clock tree and measure each change at the clock-tree stage and at global
route, before any detailed route. Slacks are the flow's own at the slow
corner for setup and the fast corner for hold, with placement estimates at
the clock tree and the router's estimate at global route. Release 1.1 was
made at commit ``3bd5257`` by run RL2 (last section), with the figures of
its recording run C5.

Baseline BL1 and power split of release 1.0
===========================================

Run BL1 rebuilt release 1.0 at commit ``dbf6552`` (1.0's flow, documents
changed since) with ``make signoff`` in a fresh clone and an empty build
folder. Every own check passed, the views check 26 of 26, and the sign-off
passed 30 checks but failed ``record``: the exceptions covered 1,024
endpoints against 1,020 in run C1's record, so the build is not signed
off. Its other figures lie within 2% of the record, and it is the baseline
of release 1.1.

=====================================  ===========  ===========
figure (sign-off)                      RL1          BL1
=====================================  ===========  ===========
setup slack, func, slow                +0.2365 ns   +0.2376 ns
hold slack, fast                       +0.0837 ns   +0.0772 ns
skew of the ``clk`` registers, slow    0.667 ns     0.668 ns
port skew                              0.307 ns     0.306 ns
register clock slew, typical           60.3 ps      62.1 ps
mean ``clk`` latency, slow             3.454 ns     3.470 ns
power over the full-load span          102.87 mW    102.89 mW
standard-cell area                     660,505 um2  660,647 um2
excepted endpoints                     1,020        1,024
=====================================  ===========  ===========

``make power-split`` splits the full-load standard-cell power (typical
corner, final netlist and extraction, the workload's full-load window) by
group. The groups add up to the power figures' total, 52.100 mW for BL1
(``runs/power_split_bl1.txt``) and 52.083 mW for RL1
(``runs/power_split_rl1.txt``). BL1's split is listed below.

================================  ======  =========
group                             cells   mW
================================  ======  =========
clock tree buffers and wires      1,489   13.845
clock gates                       63      0.260
register clock pins               3,411   9.319
registers, rest of their power    3,411   9.457
scatter array                     18,180  7.936
correction lanes                  10,858  3.679
bank sums                         1,832   0.562
accumulators                      4,924   1.758
other logic                       3,788   0.250
hold buffers                      1,073   0.785
repair buffers                    3,951   4.249
================================  ======  =========

The registers and their clock pins (18.8 mW) and the logic follow from the
frozen RTL and the workload. The clock tree is the one group that the
flow decides, and at 26.6% it is the largest. Its 1,489 cells are 961
builder buffers, 226 builder delay buffers, 217 balancing delay cells, 25
band roots, 18 fanout splits, 8 macro clock buffers and 5 band siblings,
with 154 mm of routed wire. The registers of ``clk`` are reached after up
to 32 levels, and the split files give each level's cells by size, wire,
power and latency at both corners. The repair buffers are those of
placement (2,503 ``place*``, 2.4 mW) and of slew repair (960 ``wire*``,
1.5 mW) above all.

Clock tree
==========

Scratch runs of ``flow/cts.tcl`` on run RL1's placed database, which every
build of 1.0 repeats exactly. The stages that 1.0 added, and what becomes of
each, are listed below.

=======================  =========================================  ==============================================
1.0 stage                miss it guarded against                    in 1.1
=======================  =========================================  ==============================================
band roots (25 buf_16)   leaf nets round a macro of the             removed; the regional leaf pass alone keeps
                         accumulator column, the clock slew and     leaf drivers in their registers' band (2 leaves
                         port skew misses of runs F1 and F2         of 784 left crossing, none in 1.0)
balancing delay cells    gated trees up to 0.7 ns apart             the builder balances levels across the gates
(217 buf_4)                                                         (``-balance_levels``); 60 to 70 cells remain
band siblings, far       a leaf across a band, registers up to      kept
register moves           1 mm from their leaf
outliers, 3 rounds at    single late or early branches              5 rounds at 0.15 ns from the mean, and a last
0.2 ns                                                              round that clocks late branches from higher
                                                                    up through a buffer of their own
early macro clocks       macro input hold, both read paths          kept, 0.35 ns ahead at the tree instead of 0.40
=======================  =========================================  ==============================================

New stages: gates whose output spans over 150 um get a buffer beside them,
since ``sg13g2_slgcp_1`` alone left 1.1 ns of slew on the stage-10 gate;
gated trees late as a whole by over 0.1 ns are clocked from higher up in
their parent tree; leaf buffers are sized down to ``sg13g2_buf_4``; and a
trunk of ``sg13g2_buf_8`` at the ``clk`` port brings the register mean back
to 1.0's at this stage (3.821 ns, latest arrival, placement estimates).

The runs are listed below, each at the end of the clock-tree stage
(placement estimates, mid of the early and late arrivals, as in
``4_cts.rpt``).

=====  ===========================================  ======  ==============  ======  ======  =====
run    change                                       skew    mean slow /     max     delay   slew
                                                    (ns)    fast (ns)       (ns)    cells   (ns)
=====  ===========================================  ======  ==============  ======  ======  =====
K4     release 1.0 (run RL1's tree)                 0.538   3.639 / 1.728   4.001   263     0.112
K5     no band roots, ``-balance_levels``           0.938   3.244 / 1.548   3.996   122     1.092
K6     K5, late gated trees lifted                  0.504   3.120 / 1.497   3.441   50      0.173
K7     K6, branches balanced to the median          0.826   3.093 / 1.485   3.733   73      1.106
K8     K7, outliers 5 rounds at 0.15 ns             0.796   3.096 / 1.486   3.733   92      1.107
K9     K8, buffers at wide gate outputs             0.429   3.062 / 1.474   3.365   119     0.178
K10    K9, buffered lift in every round             0.671   3.074 / 1.479   3.606   137     0.178
K11    K9, common trunk                             0.429   3.628 / 1.714   3.930   119     0.178
K12    K11, leaf buffers ``sg13g2_buf_4``           0.427   3.653 / 1.723   3.957   131     0.188
K13    K12, buffered lift in a last round only,     0.436   3.653 / 1.723   3.967   131     0.188
       mirroring pass (commit ``412102b``)
K14    K13, single-load builder buffers             4.146   3.633 / 1.705   5.712   n/a     n/a
       ``sg13g2_buf_4``
K15    K13, outliers at 0.10 ns                     0.841   3.615 / 1.705   4.062   1,219   0.171
K16    K13, late gated trees lifted again after     0.609   3.643 / 1.719   3.957   n/a     n/a
       the balance
K17    commit ``9c3850a``, no move or lift onto a   0.447   3.640 / 1.718   3.957   131     0.188
       net that a clock gate drives
=====  ===========================================  ======  ==============  ======  ======  =====

K5 shows the builder's levels balanced across the gates: the bulk of the
registers lies within 0.15 ns, against 0.54 ns in K4, but the stage-9 and
stage-10 token trees, the output buffer and a few leaves lag by up to
0.7 ns. The slew column of K5, K7 and K8 is the stage-10 gate driving 630 um
of branches, which K9's gate buffers cure. K10 and K15 show that a tighter
outlier pass oscillates: a lift or a delay cell in one round makes new
outliers in the next, and K15 ended with 1,219 delay cells. K14 sized down the
builder's single-load buffers, most of them the delay chains that balance
the registers clocked straight from ``clk`` against the gated trees. The
window counters then reached their clock through chains of over 15 small
buffers, 2.1 ns after the mean, and the balance passes could not take that
out, so those buffers keep the builder's size.
In K16 a second lift of whole gated trees after the balance moved six more
trees, among them ``lanes[3].correction.gates[2]``, whose registers spread
from 3.80 to 4.17 ns. Moved as a whole, its early registers became the
earliest of the clock. K13 is committed, with the macros then clocked
0.35 ns ahead instead of 0.40 (commit ``9c3850a``).

The late tail of K13 has three sources. The outlier pass had hung seven
branches on the output of the clock gate of ``lanes[3].correction.gates[2]``,
whose weak drive then took 0.69 ns through the gate, and 45 of its registers
arrived 0.3 ns after the mean. K17 allows moves and lifts onto buffer
outputs only, and that tail is gone (63 registers more than 0.15 ns after
the mean, against 110), but the maximum is unchanged. The output buffer's
registers stand along the east edge, 1.1 mm from top to bottom, and its
tree reaches the top leaves through a 1,132 um net in the strip east of the
accumulator column (0.19 to 0.31 ns late). ``output_buffer.res_valid``
hangs on a branch of the registers clocked straight from ``clk`` that
crosses the column (0.16 ns late). K17 was committed after run C2, together
with E1 (section E1), and first taken through a whole run in C3.

Global route and power
======================

The runs below take a clock-tree database of the table above through
``flow/global_route.tcl``. Power is that of ``make power-grt``: the globally
routed database with placement-estimated parasitics at the typical corner
and the workload's full-load window. On run RL1's own global-route database
it gives 52.119 mW of cells, against 52.083 mW on RL1's final netlist and
extraction, so a change can be judged here.

=====  =================================  ========  ================  =====  =========  =========
run    tree and change                    setup     hold slow /       hold   cells      clock tree
                                          (ns)      fast (ns)         bufs   (mW)       (mW)
=====  =================================  ========  ================  =====  =========  =========
RL1    release 1.0                        +0.131    +0.120 / +0.061   n/a    52.119     13.976
G5     K9, hold repair as in 1.0          +0.504    +0.266 / +0.061   218    not run    not run
G6     K11, power recovery                +0.271    +0.276 / +0.061   60     50.527     12.469
G7     K12, power recovery                +0.309    +0.210 / +0.067   98     48.068     10.041
G8     K11, no power recovery             +0.316    +0.271 / +0.061   63     not run    not run
G9     K13 (commit ``412102b``)           +0.401    +0.185 / +0.067   120    48.218     10.082
G10    K17                                +0.287    +0.239 / +0.064   43     not run    not run
=====  =================================  ========  ================  =====  =========  =========

The hold buffers are those that global route adds in its two repair rounds.
From G6 on, hold repair keeps 0.45 ns of setup slack. From G8 on the worst
setup endpoint is ``input_buffer.pix_ready``, launched by
``output_buffer.res_valid`` across the core through the control and window
logic, with the launch clock 0.57 ns after the capture clock. The
accumulate path follows at +0.47 to +0.57 ns. The router's final estimate
reads the ``pix_ready`` path 0.35 ns slower than the frozen parasitics of
the repair rounds do (G10: +0.287 against +0.632 ns on the same database),
so repair at this stage does not see it.

Three levers were measured against the 10% target (46.87 mW).

1. The tree without band roots and most balancing cells (G6 against RL1)
   saved 1.5 mW of tree power, with 1,209 tree cells against 1,489.
2. Leaf buffers at a quarter of the builder's drive (G7 against G6) saved
   another 2.4 mW of tree power. Their clock pins stay well inside the
   150 ps limit at the typical corner.
3. ``repair_timing -recover_power 100`` after the first repair round, with
   the setup uncertainty of both clocks raised by 0.45 ns so that it keeps
   that slack, resized 1,760 cells and saved under 0.1 mW (the scatter array
   7.923 to 7.904 mW, the lanes 3.684 to 3.660 mW). Its downsized cells
   left 1,028 slew misses for the second round's repair, and setup fell to
   +0.271 ns on the accumulate path, whose cells it had sized down, against
   +0.57 ns without it (G9). It is left out of the flow.

The registers and their clock pins (18.9 mW), the logic (14.0 mW) and the
repair buffers (4.3 mW) change by less than 1% between the runs, so at
global route the best build, G9, stands at 48.2 mW, 7.5% below 1.0's and
1.35 mW above the target. The remaining tree power is mostly the leaf level:
the 3,411 clock pins and 141 mm of tree wire switch at every cycle of an
open gate.

Repeatable builds
=================

Runs C1 and RL1, and a third fresh build of ``b00139f``, had identical
clock-tree logs up to the stage's last legalisation, where
``optimize_mirroring`` gave 2,198,816.2, 2,198,813.1 and 2,198,817.1 um of
HPWL. DEFs written from C1's and RL1's ``4_cts.odb`` differ only in the
orientation of ``delaybuf_216_clk`` and ``delaybuf_217_clk``. Eight runs of
the stage from one placed database, with four threads, gave three different
DEFs, each differing in the orientation of some of ``delaybuf_213_clk`` to
``delaybuf_217_clk``, a chain of builder delay buffers stacked in
neighbouring rows at x = 811 um. ``setarch -R`` (no address randomisation)
did not help: four such runs gave three results.

Cause. The mirroring visits nets of equal length in the order of a hash
map keyed by their addresses, and keeps a flip that leaves the length
unchanged. In a stack of tied buffers the visiting order decides the
orientations, and the addresses change from run to run. Fix. The clock-tree
stage makes the same pass in Tcl over nets sorted by length and then name
(``flow/cts.tcl``, section Mirroring). On the database saved just before
mirroring it gives 2,219,592.3 to 2,198,817.1 um, the commonest result of
the tool, in 12 s.

With the fix, three fresh runs of the stage (two in one folder, one in
another) gave byte-identical results, ``4_cts.odb`` md5
``0ff2a111f8f281b2144a7a10fc97f5c2`` and ``4_cts.def`` md5
``1a2d85db9faeadfb9cf35f84854e8a93``, and two global routes from that
database gave identical ``5_1_grt.odb`` (md5
``c382380c1a75b23f2de52c7809e6b6e1``), DEF and SPEF. Three runs are weak
evidence against a fault that showed in three of eight, so the pass's order
not depending on memory is the stronger argument. Detailed placement still
calls ``optimize_mirroring``. Its result has repeated in every build so far
(every ``3_3_dplace.odb`` has one md5), but it carries the same hazard.
These runs used release 1.0's tree, with band roots, and the fix.

On release 1.1's tree, two fresh builds of commit ``9c3850a`` with empty
build folders, run C2 and a second one through ``make cts``, gave the same
``4_cts.odb`` (md5 ``591229fc1f1bf0630855b3ff13e7b04f``) and the same DEF
written from it (md5 ``4b318f910932baeaf47de83cea6f3a04``), and their logs
differ in run times only. Taken on through ``make grt``, both wrote the same
``5_1_grt.rpt`` and, read back, the same DEF (md5
``8a88a85390c973e46e1ad46f82dde44f``) and route guides (md5
``1f47a97b8bad0a180ee5d8179a4191b6``); the two ``5_1_grt.odb`` files
themselves differ byte-wise. The second build then went on through ``make
gds``, and its results equal run C2's, as listed below.

==========================  ====================================  ================================
file                        md5 (both builds)                     note
==========================  ====================================  ================================
``5_2_route.odb``           ``81abbfcf1bb3c8f9bfb2b3e1b1570503``    byte-identical
``6_final.def``             ``f7bda6ff93218819bdb74da4da394bd8``    byte-identical
``6_final.v``               ``a69e766930e0516c66ffb5cbeea4679f``    byte-identical
``6_final_slow.spef``       ``c313c18fcce4c1f18a6f54a83aa68a5b``    without the ``*DATE`` line
``6_final_fast.spef``       ``69c3a54cfe8e2c53cb2b1b50034c7122``    without the ``*DATE`` line
``6_final_typ.spef``        ``7e79345dc925d80526df3b991b1464aa``    without the ``*DATE`` line
``6_final.gds``             n/a                                   ``strmcmp`` finds no difference;
                                                                  1,360 bytes of dates differ
==========================  ====================================  ================================

So with four threads a stage the whole flow of commit ``9c3850a`` repeats,
as the Makefile's comment says.

GDS merge
=========

The two SRAM libraries share 37 sub-cells by name (32 ``RSC_IHPSG13_*``
cells, ``VIA_M1_Activ_db_0x02835b9b`` and four ``lvsres_db_*``). Read one
after the other into the stream, each held every shape twice: 3,528 shapes
in RL1's GDS against 1,764 in one library's copies. ``flow/gds_merge.py``
now writes the SRAM cells into one library first. A shared cell is written
once, after a check that both copies have the same shapes on every layer,
the same instances and the same texts; it fails on any difference. Text
alignment is not compared, because the kit's copies differ there (148
labels in 36 cells are centred in one library and not in the other), and the
merge says so in a note.

On a copy of RL1's DEF the new stream gives the same 339 cells and
placements. A flattened XOR against RL1's GDS on every layer found no
difference (``strmxor``, 13 min), and the flattened top holds 50,254,597
shapes against 58,872,613. The ``[[fault]]`` entry
``gds_merge_sram_copy_damaged`` moves one Metal1 shape of
``RSC_IHPSG13_INVX2`` by 1 nm in a copy of the dual-port library, and the
merge then fails on that cell.

Drop-in check
=============

``make check-views`` also compares the built abstract with the integration
notes: the outline, each of the 312 signal pins (name, edge, layer,
direction, size and centre within 0.005 um, the notes' rounding) and the
supply straps. It compares the mean register latency of ``clk`` and
``reg_clk`` at each corner with run RL1's reports, copied to
``checks/reference``, within 0.1 ns, and holds the earliest and latest
register to 1.0's range widened by 0.1 ns. On RL1's build it passes 33 of 33
items. ``views_lef_pin_moved`` moves ``pix_valid`` 3 um and fails the pins
item. A latency report 0.2 ns late failed the latency item when run by hand.

The Liberty port arcs are compared apart from that check, by ``make
liberty-compare`` (``flow/liberty_compare.py``, against run RL1's models
copied to ``checks/reference``). It fails when a pin, a direction or an
arc is missing or added, or a model cannot be read in full (a model with one
of ``pix_valid``'s hold arcs removed, and one with a value that is not a
number, each failed it when run by hand), and lists for each port group and
arc kind the largest change of a table value. It judges no size of change,
because the specification holds the chip to the port budgets of the
integration notes (section 8), which the sign-off times, and not to the
models' values. On C5's models, and on RL2's, which are the same files
(``runs/liberty_compare_rl2.txt``), it found the same 312 pins and 446
arcs as in RL1's, with the largest changes listed below (ns, the constraint or
delay of 1.1 minus 1.0's, over every table entry).

=======================================  ==========  ==========
arc                                      slow        fast
=======================================  ==========  ==========
``clk`` to ``res_sum``, delay            +0.516      +0.258
``clk`` to ``res_group``, ``res_slot``   +0.295      +0.162
``clk`` to ``scan_out[0..6]``, delay     +0.260      +0.149
``pix_data`` hold / setup                +0.632 /    +0.288 /
                                         -0.652      -0.295
``res_ready`` setup                      -0.499      -0.228
``reg_wdata`` hold / setup               -0.526 /    -0.229 /
                                         +0.522      +0.228
``scan_in[0..6]`` hold / setup           -0.796 /    +0.321 /
                                         +0.771      -0.332
``clk`` clock tree path, min / max       +0.332 /    +0.131 /
                                         +0.037      +0.060
=======================================  ==========  ==========

The arcs move with the registers behind each port: the output buffer's
registers come later in 1.1's tree, and the input paths of ``pix_data``
carry fewer hold buffers. At the slow corner ``pix_data`` now needs
2.39 ns of hold after the clock pin's edge (1.0: 1.79 ns), against the
register mean of 3.513 ns at which the port budgets let the chip's data
change at the earliest; at the fast corner 1.04 ns against 1.474 ns (1.0:
0.75 against 1.425). A chip-level timing run must read 1.1's models.

C2: first recording run of release 1.1
======================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``9c3850a`` with an empty build folder gave SIGNOFF PASS, 30 checks passed
(``runs/signoff_c2.txt``, record ``runs/signoff_c2.csv``). Its figures are
listed below against baseline BL1. Power and latencies from the power split
are the own scripts' (typical corner for power, no derate for latency), the
rest the sign-off's.

=============================================  ============  ============  ===========
figure                                         BL1           C2            1.1 target
=============================================  ============  ============  ===========
standard-cell power at full load, typical      52.100 mW     48.331 mW     46.87 mW
clock tree buffers and wires                   13.845 mW     10.115 mW
hold buffers (count, power)                    1,073, 0.785  936, 0.707
sign-off power over the full-load span         102.89 mW     99.09 mW      97.6 mW
sign-off clock power                           14.01 mW      10.32 mW
setup slack, func, slow                        +0.2376 ns    +0.4162 ns    +0.45 ns
hold slack, slow / fast                        +0.127 /      +0.238 /      +0.05 ns
                                               +0.077 ns     +0.095 ns
skew of the ``clk`` registers, slow            0.668 ns      0.521 ns      0.45 ns
mean ``clk`` latency, slow / fast              3.470 /       3.524 /       3.454 /
                                               1.429 ns      1.477 ns      1.425 ns
                                                                           +-0.1 ns
``reg_clk`` latency, slow / fast               0.741 /       0.746 /       0.741 /
                                               0.311 ns      0.313 ns      0.311 ns
                                                                           +-0.1 ns
earliest macro pin before the mean, slow       0.515 ns      0.418 ns      0.5 ns
port skew                                      0.306 ns      0.269 ns
register clock slew, typical                   62.1 ps       109.4 ps      150 ps
idle cell power against full load              5.4%          5.2%          15%
standard-cell area                             660,647 um2   646,551 um2
=============================================  ============  ============  ===========

The clock tree took 3.7 mW off the cells, and the hold buffers 0.08 mW; the
registers, their clock pins, the logic and the repair buffers are within
0.1 mW of BL1's. The setup target is missed on
``banks[3].accumulator.write_data[23]``, the accumulate path from the bank's
read port, by 0.034 ns (run E1 takes this endpoint to +0.486 ns at the flow's
final report). The skew of 0.521 ns is set by the output buffer's registers,
reached through a 1.1 mm net along the east edge, and by
``output_buffer.res_valid`` on a branch that crosses the accumulator column;
the tree had 0.436 ns at its own stage. The leaf buffers at a quarter of the
drive raise the clock pins' slew from 62 to 109 ps, inside the limit.

The worst paths of each mode at the sign-off are listed below.

=====  ======  ======  ==========  ==========================================================
mode   check   corner  slack (ns)  path
=====  ======  ======  ==========  ==========================================================
func   setup   slow    +0.416      ``banks[3].accumulator.memory.macro/A_DOUT[6]`` to
                                   ``banks[3].accumulator.write_data[23]``
func   hold    slow    +0.238      ``banks[3].accumulator.write_data[6]`` to the macro's
                                   ``B_DIN[6]``
func   hold    fast    +0.095      ``table_read.capture_words[247]`` to
                                   ``lanes[3].correction.weights_p4[31]``
shift  setup   slow    +7.316      ``reg_port.response_error`` to ``reg_port.reg_rdata[25]``
shift  hold    slow    +0.265      ``stages[8].token_stage.token_out[35]`` to
                                   ``banks[2].accumulator.history_data[0]`` (scan input)
shift  hold    fast    +0.095      as func, fast
=====  ======  ======  ==========  ==========================================================

E1: delay cells at early capture clocks
=======================================

Scratch run of the ECO and finishing stages on run C2's routed database
(commit ``9c3850a``), with one change to ``flow/eco.tcl``: an endpoint below
the setup target of 0.45 ns gets up to two ``sg13g2_buf_4`` delay cells
ahead of its register's clock pin, as many as close the gap and as its own
paths' slack above the target allows. On C2's extraction the only such
endpoint was ``banks[3].accumulator.write_data[23]`` (+0.409 ns, its own
paths +5.076 ns), and it got one cell.

=====================================  =================  =================
flow report after finishing            C2                 E1
=====================================  =================  =================
setup, slow                            +0.416 ns          +0.486 ns
hold, slow / fast                      +0.238 / +0.095    +0.238 / +0.095
cells changed by the ECO               204                205
=====================================  =================  =================

The ECO now also edits when setup is under the target, so that the step runs
whenever it is needed. This change and K17's are committed after run C2 and
have not been taken through a whole run together.

C3: recording run of commit ``44337e7``
=======================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``44337e7`` (the flow of C2 with K17 and E1) with an empty build folder gave
SIGNOFF FAIL: 29 checks passed and the faults check failed, because the own
views check that two of its entries plant their faults into already failed
on the clean copy. That check failed one item: at the fast corner the latest
``clk`` register arrives at 1.653 ns, over release 1.0's latest (1.547 ns)
plus the 0.1 ns that the check allows; the mean (1.475 ns) is within it.
The latest registers at that corner are the output buffer's spare registers
(read with 5% OCV by ``checks/clock_spread.tcl``'s method at one corner);
the latest register comes later than in C2 at both corners (views reports:
slow 3.832 against 3.817 ns, fast 1.653 against 1.624 ns).
Its record was written but is not committed, and the run decides nothing for
the release. Its figures, from the sign-off's report and the own checks'
log:

=============================================  ============  ============  ===========
figure                                         C2            C3            1.1 target
=============================================  ============  ============  ===========
standard-cell power at full load, typical      48.331 mW     48.191 mW     46.87 mW
sign-off power over the full-load span         99.09 mW      98.95 mW      97.6 mW
sign-off clock power                           10.32 mW      10.27 mW
setup slack, func, slow                        +0.4162 ns    +0.4604 ns    +0.45 ns
hold slack, slow / fast                        +0.238 /      +0.251 /      +0.05 ns
                                               +0.095 ns     +0.098 ns
skew of the ``clk`` registers, slow            0.521 ns      0.524 ns      0.45 ns
mean ``clk`` latency, slow / fast              3.524 /       3.516 /       3.454 /
                                               1.477 ns      1.475 ns      1.425 ns
                                                                           +-0.1 ns
``reg_clk`` latency, slow / fast               0.746 /       0.748 /       0.741 /
                                               0.313 ns      0.314 ns      0.311 ns
                                                                           +-0.1 ns
earliest macro pin before the mean, slow       0.418 ns      0.409 ns      0.5 ns
port skew                                      0.269 ns      0.275 ns
register clock slew, typical                   109.4 ps      119.4 ps      150 ps
idle cell power against full load              5.2%          5.2%          15%
standard-cell area                             646,551 um2   645,139 um2
=============================================  ============  ============  ===========

The cell power of C3 is the own full-load figure of the idle-power check
(``checks/idle_power.sh``), the same window as ``make power-figures``. E1's
delay cell took the setup path of C2 above the target: the worst func path
at the slow corner is now ``output_buffer.res_valid`` to
``input_buffer.pix_ready`` (+0.460 ns). The worst hold paths are
``banks[3].accumulator.write_data[6]`` to the macro (func, slow, +0.251 ns)
and ``stages[2].token_stage.token_out[25]`` to
``banks[3].bank_sum_unit.bank_sum[11]`` (func and shift, fast, +0.098 ns);
the shift mode's worst setup is ``rst_n`` to ``window.queued_arm[18]``
(+5.712 ns, the reset's maximum delay).

E2a to E2d: clock balance on the routed extraction
===================================================

Run C2's skew was 0.436 ns at its tree stage (placement estimates) and
0.521 ns at the sign-off. ``checks/clock_spread.tcl`` (late rising arrival
of the ``clk`` registers, slow, both extractions loaded) reads 0.547 ns on
C2's final database, and shows why: the gated trees move against each other
by up to 0.23 ns between the tree stage and the routed extraction, for
example ``control.read_gate``'s registers from the mean to 0.232 ns after
it, and ``table_read.capture_gate``'s from 0.044 to 0.139 ns before it.
Global-route estimates follow the routed arrivals only loosely: over the
leaves, the shift from the tree stage to global route and the shift to the
routed extraction correlate by 0.62.

``flow/eco_skew.tcl`` therefore balances the ``clk`` registers again in the
ECO, on the routed extraction (specification, section 18). E2a to E2d are
scratch runs of the ECO and finishing stages on C2's routed database, each
with one version of it. The spread is ``checks/clock_spread.tcl``'s on the
final database, setup and hold the flow's final report.

=====  ==========================================  =========  =========  ===============  =================
run    version                                     spread     setup,     hold, slow /     clock edits (delay
                                                   (ns)       slow (ns)  fast (ns)        / lifts / moves)
=====  ==========================================  =========  =========  ===============  =================
C2     no balance (commit ``9c3850a``)             0.547      +0.416     +0.238 / +0.095  none
E2a    two rounds, before the setup delay cells    0.416      +0.355     +0.164 / +0.053  4 / 3 / 5
E2b    E2a, macro branches left alone, delay       0.674      +0.404     +0.172 / +0.025  10 / 8 / 7
       cells first
E2c    E2b in one round, lifts within 300 um,      0.518      +0.478     +0.235 / +0.074  4 / 11 / 6
       hold 0.05 ns plus half the shift
       (commit ``268e0ca``)
E2d    E2c, one new load a net, no buffer for a    0.459      +0.473     +0.236 / +0.073  4 / 5 / 5
       single register (commit ``b18ba5a``)
=====  ==========================================  =========  =========  ===============  =================

E2a moved the clock of ``banks[3]``'s macro with a subtree above it: the
macro's clock went 0.028 ns earlier and the capture register of the setup
path 0.061 ns earlier, and the fast-corner hold at the macro's address pins
fell to +0.053 ns. From E2b on, every net above a macro's clock pin is left
alone. E2b's second round judged the first round's new nets on placed
estimates and its moved pins on their old extraction: it read the registers
of ``banks[0].accumulator.result`` 0.22 ns before the mean and gave them two
delay buffers, and they ended up to 0.48 ns after it. From E2c on, the
balance runs in one round. In E2c three single registers of the output
buffer each got a buffer of their own, all three hung on one net; they came
only 0.03 to 0.04 ns earlier than without, against 0.14 ns predicted, and
other registers of the output buffer's tree came up to 0.07 ns later. E2d
hangs one new load at most on a net and gives no single register a buffer;
its predicted spread after the moves was 0.452 ns and the routed result
0.459 ns. Its latest registers are the output buffer's ``res_sum`` registers
on the east edge, which have no net above them with room.

The sign-off's skew figure read 0.026 ns under the own spread in run C2.
Run C4, the recording run of commit ``268e0ca`` (E2c's version), was stopped
in detailed routing once E2c had shown its result, and its build was not
kept. The message of commit ``268e0ca`` calls run E2a "E2"; run E2 of the
runs table is an earlier one of release 1.0.

C5: recording run of commit ``b18ba5a``
=======================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``b18ba5a`` (C3's flow with the clock balance of E2d in the ECO) with an
empty build folder gave SIGNOFF PASS, 30 checks passed
(``runs/signoff_c5.txt``, record ``runs/signoff_c5.csv``), and every own
check passed, the views check 33 of 33. The ECO made one delay buffer, four
buffered lifts and four direct moves; the own spread of the ``clk``
registers went from 0.583 ns at the ECO's input to 0.459 ns on the final
database. Power is the own full-load figure of the idle-power check, the
rest the sign-off's, latencies the views reports (no derate). C5 meets the
skew (0.437 ns) and setup (+0.525 ns) targets of release 1.1 and every
requirement target; both power figures stay missed, each after three
attempts (section Global route and power). Its record is committed as
``runs/signoff.csv`` and ``runs/signoff_c5.csv``, its layout as
``runs/layout_c5.png``.

=============================================  ============  ============  ============  ===========
figure                                         C2            C3            C5            1.1 target
=============================================  ============  ============  ============  ===========
standard-cell power at full load, typical      48.331 mW     48.191 mW     48.222 mW     46.87 mW
sign-off power over the full-load span         99.09 mW      98.95 mW      98.98 mW      97.6 mW
sign-off clock power                           10.32 mW      10.27 mW      10.31 mW
setup slack, func, slow                        +0.4162 ns    +0.4604 ns    +0.5248 ns    +0.45 ns
hold slack, slow / fast                        +0.238 /      +0.251 /      +0.259 /      +0.05 ns
                                               +0.095 ns     +0.098 ns     +0.084 ns
skew of the ``clk`` registers, slow            0.521 ns      0.524 ns      0.437 ns      0.45 ns
mean ``clk`` latency, slow / fast              3.524 /       3.516 /       3.513 /       3.454 /
                                               1.477 ns      1.475 ns      1.474 ns      1.425 ns
                                                                                         +-0.1 ns
``reg_clk`` latency, slow / fast               0.746 /       0.748 /       0.748 /       0.741 /
                                               0.313 ns      0.314 ns      0.314 ns      0.311 ns
                                                                                         +-0.1 ns
earliest macro pin before the mean, slow       0.418 ns      0.409 ns      0.406 ns      0.5 ns
port skew                                      0.269 ns      0.275 ns      0.277 ns
register clock slew, typical                   109.4 ps      119.4 ps      119.3 ps      150 ps
idle cell power against full load              5.2%          5.2%          5.2%          15%
standard-cell area                             646,551 um2   645,139 um2   645,377 um2
=============================================  ============  ============  ============  ===========

The worst paths of each mode at the sign-off are listed below.

=====  ======  ======  ==========  ==========================================================
mode   check   corner  slack (ns)  path
=====  ======  ======  ==========  ==========================================================
func   setup   slow    +0.525      ``banks[3].accumulator.memory.macro`` to
                                   ``banks[3].accumulator.write_data[27]``
func   hold    slow    +0.259      ``banks[3].accumulator.write_data[6]`` to
                                   ``banks[3].accumulator.memory.macro``
func   hold    fast    +0.084      ``stages[8].token_stage.token_out[24]`` to
                                   ``banks[3].accumulator.memory.macro``
shift  setup   slow    +5.713      ``rst_n`` to
                                   ``window.queued_arm[18]``
shift  hold    slow    +0.270      ``stages[2].token_stage.token_out[25]`` to
                                   ``banks[3].bank_sum_unit.bank_sum[11]``
shift  hold    fast    +0.098      ``stages[2].token_stage.token_out[25]`` to
                                   ``banks[3].bank_sum_unit.bank_sum[11]``
=====  ======  ======  ==========  ==========================================================

C5's standard-cell power is split by group in ``runs/power_split_c5.txt``
(``make power-split`` on C5's build, final netlist and typical extraction,
the full-load window), beside RL1's in ``runs/power_split_rl1.txt``. The
groups that changed are listed below; every other group is within 0.03 mW of
RL1's.

================================  ================  ================
group                             RL1               C5
================================  ================  ================
clock tree buffers and wires      1,489, 13.835 mW  1,220, 10.122 mW
clock gates                       63, 0.260 mW      63, 0.252 mW
hold buffers                      1,059, 0.771 mW   868, 0.618 mW
standard cells in all             52.083 mW         48.222 mW
``clk`` tree wire                 153.8 mm          164.0 mm
``clk`` tree cells and gates      1,522             1,253
================================  ================  ================

The tree saves 3.7 mW with 269 fewer cells and leaf buffers of a quarter
of the drive, although its wire is 10 mm longer; the hold buffers save
0.15 mW. The registers (9.473 against 9.459 mW), their clock pins
(9.319 mW in both), the logic (14.206 against 14.193 mW) and the repair
buffers (4.232 against 4.246 mW) are those of the frozen RTL and the
workload, which is why both power targets stay missed.

RL2: the release run of release 1.1
===================================

``make signoff`` without ``--record`` in a fresh clone of ``3bd5257`` (the
flow of C5 at ``b18ba5a``; the commits between change run records and
documents only, among them ``runs/signoff.csv``, which is C5's record) with
an empty build folder and no stage copied, then ``signoff run
signoff/chert_roi.toml --release`` on the same build. Without ``--record``,
the sign-off's record check compares the run's main figures with C5's.
Synthesis to the views took 2 h 05 min (clock tree 6 min, global route 14,
detailed route 42, ECO 51), the sign-off 61 min (drc 47 min), the own checks
10 min, the release run 24 min. The excerpt of both logs is in
``runs/signoff_rl2.txt``.

RL2 repeats C5 stage by stage: the synthesised netlist, ``3_3_dplace.odb``,
``4_cts.odb`` and ``5_2_route.odb`` have C5's md5, and the final products,
listed below by ``flow/release_sums.py``, are the same but for the dates
that the GDS and SPEF writers put in. Every view (abstract, Liberty models,
SDC files, latency reports, power netlist) and the layout picture are
byte-identical to C5's, so every figure of C5 above is RL2's. ``make
power-figures`` on RL2's build gave 48.222 mW of cells at full load
(macros 50.449 mW) and 2.505 mW idle, unarmed and armed (5.2%), as on C5's.

=====================  ====================================  ====================================
file                   md5 as written                        md5 without dates (RL2 and C5)
=====================  ====================================  ====================================
``6_final.def``        ``2262fac25fcbd9e5367124e19b0d4ae6``  ``2262fac25fcbd9e5367124e19b0d4ae6``
``6_final.v``          ``e455643f06bd65649a275ffaa385f92c``  ``e455643f06bd65649a275ffaa385f92c``
``6_final.gds``        ``9e3c102f50c2024105db09765100c433``  ``fbfcfabaf02eecd8246bbab3f5d498fd``
``6_final_slow.spef``  ``6be1799850bb906fe8f91f73eb13ff0e``  ``87b4793ce8c2d994936671a8903ae075``
``6_final_fast.spef``  ``01284cf8cc246a7f0d8a7edebea566a3``  ``1d0dabadc25b09ad8ac5c75cc6f8cc7b``
``6_final_typ.spef``   ``3249d0215c9d0ce7f485ef5b71f85a34``  ``3459d1f497e6c1d39b891b572799d984``
=====================  ====================================  ====================================

The released tree stage by stage, from RL2's stage reports, which equal
C5's, are listed below. The tree stage's figures are its report's
(``4_cts.rpt``: placement estimates, mid of the early and late arrivals,
skew from first to last register); global route's the router's estimate
(``5_1_grt.rpt``) and ``make power-grt`` on its database; the ECO's input
the routed extraction as ``flow/eco.tcl`` reads it (latest arrivals, own
spread); the sign-off's and the views reports' figures are as in C5's
table. Port skew is judged by the sign-off only, and the stage reports do
not give it.

=========================  ============  ==============  ==============  ===============  ============  ==========
stage                      setup, slow   hold, slow /    ``clk`` skew    ``clk`` mean,    clock slew    clock
                           (ns)          fast (ns)       (ns)            slow / fast      (ps)          power (mW)
=========================  ============  ==============  ==============  ===============  ============  ==========
clock tree                 +0.784        +0.103 /        0.447           3.640 / 1.718    188, slow     not run
                                         +0.046
global route               +0.287        +0.239 /        not given       not given        not given     10.37
                                         +0.064
ECO input                  +0.472        +0.104 /        0.583 (own)     3.692, slow      not given     not run
                                         -0.005
sign-off                   +0.525        +0.259 /        0.437           3.513 / 1.474    119.3, typ.   10.31
                                         +0.084
=========================  ============  ==============  ==============  ===============  ============  ==========

At the tree stage the macros were 0.272 to 0.363 ns early at the slow
corner and 0.128 to 0.171 ns at the fast one, ``reg_clk`` at 0.769 /
0.332 ns; global route added 43 hold buffers in its two rounds with no
overflow, and the full-load cell power there was 48.19 mW (sign-off build:
48.22 mW). The ECO found fast hold at -0.005 ns on the routed extraction
and the ``clk`` registers 0.583 ns apart; after it the sign-off read
+0.084 ns and a skew of 0.437 ns (own spread on the final database
0.459 ns, as in C5).

The verdicts::

    make signoff:                  SIGNOFF PASS chert_roi: 31 passed; not applicable: frozen, rebuilt, levels
    make -k checks:                every own check PASS, check-views: 33 passed, 0 failed
    signoff run ... --release:     SIGNOFF PASS chert_roi: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed all 27 of its items: each main figure lies within
2% of C5's (for slacks, 2% of the period); of the sign-off's 118 figures
only the RTL simulation's run time differs from C5's. The release run ran
590 rules of the kit's DRC deck, the sign-off leaving the kit's extra rules
out of a release of over 10,000 cells; the run of ``make signoff`` ran 862
rules on the same GDS and found no violation.
RL2's figures are therefore C5's (section C5 above), and its worst paths of
each mode are C5's, listed below.

=====  ======  ======  ==========  ==========================================================
mode   check   corner  slack (ns)  path
=====  ======  ======  ==========  ==========================================================
func   setup   slow    +0.525      ``banks[3].accumulator.memory.macro`` to
                                   ``banks[3].accumulator.write_data[27]``
func   hold    slow    +0.259      ``banks[3].accumulator.write_data[6]`` to
                                   ``banks[3].accumulator.memory.macro``
func   hold    fast    +0.084      ``stages[8].token_stage.token_out[24]`` to
                                   ``banks[3].accumulator.memory.macro``
shift  setup   slow    +5.713      ``rst_n`` to
                                   ``window.queued_arm[18]``
shift  hold    slow    +0.270      ``stages[2].token_stage.token_out[25]`` to
                                   ``banks[3].bank_sum_unit.bank_sum[11]``
shift  hold    fast    +0.098      ``stages[2].token_stage.token_out[25]`` to
                                   ``banks[3].bank_sum_unit.bank_sum[11]``
=====  ======  ======  ==========  ==========================================================

Release 1.1 is commit ``3bd5257`` with run RL2. It meets every requirement
target and the skew, setup, hold, latency, macro-clock and idle-power
targets of section 18 of the specification; the standard-cell power at
full load (48.22 mW against at most 46.87 mW, 7.4% under 1.0's) and the
sign-off's power (98.98 mW against at most 97.6 mW) stay missed after three
attempts, with the cause given in section Global route and power and in
C5's power split above. Its layout picture is ``runs/layout.png``, release
1.0's ``runs/layout_rl1.png``.
