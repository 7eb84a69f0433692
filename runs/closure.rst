.. ==========================================================================
.. closure.rst : clock tree by band, parasitic corners and the closing run
.. ==========================================================================

==========================
Chert-ROI closure runs
==========================

These runs follow run F2 (``runs/routing.rst``), whose only sign-off miss
was the port skew of ``output_buffer.spare[45]``. Slacks are the flow's own
(OpenSTA in OpenROAD) unless a line says ``signoff``, at the slow corner
(1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, with
the specification's uncertainty and 5% OCV.

K1 to K4: clock tree by band
============================

Scratch runs of ``flow/cts.tcl`` on run F1's placed database (the placed
database of every run since is the same, since synthesis and placement
repeat exactly).

Cause. The tree builder places its branch points on a grid that ignores
the macros, and legalisation then drops a buffer on whichever side of a
macro is nearer. On run F1's tree, 63 of 754 clock nets that reach
registers had a driver in one band of the accumulator column (the strips
above and below it and the channels between its pairs) and loads in
another, for example::

    clknet_5_16_0_output_buffer.spare_clk drv sg13g2_buf_8 (2309,1072) C01 regions N 5
    clknet_3_0_0_control.read_clk         drv sg13g2_buf_8 (1974,482)  C23 regions S 4

The router takes such a net round a macro. That gave the clock slew misses
of run F1 (313 ps) and, once the ECO buffered them, the port skew miss of
run F2.

- K1: a pass after the builder that moves each driver into its loads' band
  and splits the rest into siblings, applied to every net of the tree. It
  repeated on the nets above each moved buffer and built chains of
  single-load buffers (the output-buffer registers read 6.56 ns of latency
  against a mean of 4.09 ns). Rejected.
- K2: band root buffers before the builder. The registers of each band
  below each clock port and gate get a buffer of their own, so that the
  builder clusters each band apart. With the builder's own buffer size the
  builder skipped those nets (``CTS-0105 ... already has clock buffer``);
  with ``sg13g2_buf_16``, outside its list, it treats the buffer as a sink
  and builds a tree below it. Crossing nets fell to 4, none of them to a
  register, but the balance passes overshot: two registers on nets that
  also clock gates were never judged (1.6 ns early), and chains of delay
  cells taken at 0.10 ns each overshot by up to 1 ns.
- K3: the regional pass without band roots, leaves only. 9 crossing nets
  left and a worst register clock slew of 1.09 ns. Rejected.
- K4 (committed in ``bff3020``): K2, with the balance passes judging
  registers on mixed nets one by one, moving a gated tree that is late or
  early as a whole at its gate, and a delay cell taken at 0.135 ns (the
  chains of K2 measured 0.13 to 0.15 ns a cell). Buffers left without
  loads are removed, with the buffers that fed only them.

The table compares run F1's clock tree with K4's, each at the end of the
clock-tree stage (placement estimates) and at global route (G3 and G4).

=========================================  ==============  ==============
figure                                     F1 tree         K4 tree
=========================================  ==============  ==============
clock nets to registers crossing a band    63 of 754       4 of 784 [1]_
worst register clock slew, slow            0.174 ns        0.113 ns
clk register latency, slow, mean           3.107 ns        3.640 ns
clk register latency, slow, min to max     2.938-3.244     3.468-4.012
macros ahead of the register mean, slow    0.30-0.41 ns    0.31-0.41 ns
clock buffers without loads left           30              0
global route: slow setup                   +0.516 ns       +0.173 ns
global route: fast hold                    +0.063 ns       +0.097 ns
global route: hold buffers (two rounds)    78 + 6          327 + 47
global route: overflow                     0               0
=========================================  ==============  ==============

.. [1] All four feed clock-gate inputs, no register: the builder moves each
   clock gate to the middle of its own output net.

The tree is 0.5 ns deeper (the band roots and the trees below them) and its
spread at the slow corner is 0.54 ns against 0.31 ns, so global route shows
less setup margin. The worst setup path at global route reads bank 0
(5.62 ns clock to output) into ``banks[0].accumulator.write_data[28]``,
whose register is clocked 0.03 ns after the macro instead of about 0.35 ns,
through a hold delay cell (0.69 ns) that the global-route hold repair put
on a net shared with a hold-critical path.

X1: parasitic corners and a data-path ECO
=========================================

Scratch run of ``flow/eco_extract.tcl``, ``flow/eco.tcl`` and
``flow/finish.tcl`` as committed in ``9305db0``, on run F1's routed database
(old clock tree), 45.5 minutes for the ECO.

Cause. OpenRCX skips a second process corner on the platform's nominal
rules (RCX-0433), so the flow wrote one extraction under both corner names,
while the sign-off's corners check times the slow corner with the rules'
capacitance times 1.12 and the fast one times 0.88 (its note: "max and min
RC are its capacitance times 1.12 and 0.88"). Fix: one extraction, then
``adjust_rc`` scales ground and coupling capacitance by 1.12 and 0.88 for
two SPEF files, resistance kept. The hold repair works to 0.1 ns, since the
routed wires of new hold buffers took up to 30 ps back in run E2.

===================  ================  ================  ================  ================
slack (ns)           F1/F2 flow        F2 ``signoff``    X1 flow           X1 ``signoff``
===================  ================  ================  ================  ================
slow setup           +0.670            +0.501            +0.501            +0.501
slow hold            +0.154            +0.168            +0.252            +0.252
fast setup           +3.233            +3.239            +3.261            +3.246
fast hold            +0.037            +0.029            +0.090            +0.090
===================  ================  ================  ================  ================

The ECO of X1 found 110 slew and 5 fanout misses and 140 hold endpoints (59
cells resized, 30 buffers and 115 hold buffers), and removed 70 clock
buffers without loads that run F1's tree had left. ``signoff --only
corners,parasitics,slack,electrical,clocks`` passed all but the clock slew
(313 ps at ``output_buffer.spare[59]``, 44 pins), which the old tree has
without the ECO's clock-leaf pass.

P1: power and IR drop over the full-load span
=============================================

``signoff --only power,ir`` on run E2's final database with the new
``[power]`` window (``load_start_ns`` to ``load_end_ns``): power_mw 101.81
(internal 80.95, switching 20.85, macros 50.57, clock 13.08), activity
counted over 30.79 us, and static IR drop 0.107% (1.28 mV), against 5.03 mW
and 0.105% over the whole workload in run F2. Both rails stay far under 3%,
so the grid is kept.

F3: whole sign-off of the ECO's clock-leaf pass
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of ``6356162``
(the clock-leaf pass of ``872479d``, the locked die-area goal and the
full-load power window) with an empty build folder, started first as the
baseline. Every stage repeated run F1's and E2's databases exactly, and the
sign-off's figures equal E2's: port skew 0.377 ns, register clock slew
111.9 ps, setup +0.517 ns, hold +0.007 ns (func, fast), power 101.81 mW and
IR drop 0.107% over the full-load span, drc 0, lvs clean. The verdict was
SIGNOFF FAIL on one item only::

    FAIL  clocks       16 of 17 items passed, 417 s
            fail pending/*: nothing fails under the pending row chert_roi:clocks: remove the row
    SIGNOFF FAIL chert_roi (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record

So the clock-leaf pass did cure the port skew of F2 in a whole run. It was
still replaced: it mended the tree after routing with 27 clock buffers
instead of building it right, the tree under it had left 30 clock buffers
without loads, and hold rested on 7 ps.

C1: the closing run
===================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of ``c98ff88``
(clock tree by band, parasitic corners, the data-path ECO, the fixed
outline, the full-load power window, the hand-off views and an empty
pending list) with an empty build folder and no stage copied, four threads
a stage and eight in detailed routing. Synthesis to the views took 2 h 25
min (clock tree 5 min, global route 15, detailed route 48, ECO 63 with two
antenna repair rounds), the sign-off 66 min (drc 49 min), the own checks about 15
min. The excerpt is in ``runs/signoff_c1.txt``, the figures in
``runs/signoff.csv``.

Every stage on the way:

- Clock tree: the same tree as K4 (band roots 25, leaf drivers moved 8,
  band siblings 5, 110 buffers without loads removed), worst register clock
  slew 0.112 ns at the slow corner, slow skew 0.538 ns.
- Global route: no overflow, slow setup +0.131 ns, fast hold +0.061 ns
  after 308 and 47 hold buffers.
- Detailed route: 0 violations, 0 antennas.
- ECO, on the extraction at both corners: before, slow setup +0.086 ns,
  slow hold -0.032 ns and fast hold -0.092 ns; the stage resized 47 cells,
  added 32 buffers and 45 hold buffers, rerouted 565 nets and added 17
  diodes in two antenna rounds, with no cell left without loads.
- Final report of the flow against the sign-off's func mode:

  ============  ===========  ===========
  slack (ns)    flow         ``signoff``
  ============  ===========  ===========
  slow setup    +0.245       +0.2455
  slow hold     +0.154       +0.1543
  fast setup    +3.082       +3.0608
  fast hold     +0.086       +0.0864
  ============  ===========  ===========

  The fast setup slacks differ by 21 ps; the binding figures agree to the
  picosecond.

The verdict::

    PASS  clocks       16 of 16 items passed, 237 s
    PASS  slack        39 of 39 items passed, 132 s
    PASS  drc          3 of 3 items passed, 2964 s
    PASS  faults       10 of 10 items passed, 886 s
    SIGNOFF PASS chert_roi: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks all passed on the same products (``runs/signoff_c1.txt``).

The clock figures that closure asked for are compared below with run F2
(the last whole run before, ECO clock-leaf buffers) and run F3 (the
clock-leaf pass hung on the parents). All are the sign-off's.

========================================  ============  ============  ============
figure                                    F2            F3            C1
========================================  ============  ============  ============
port skew, worst port register            0.581 ns      0.377 ns      0.315 ns
register clock slew, typical, worst       119.6 ps      111.9 ps      60.3 ps
register clock latency, mean, slow        2.995 ns      2.995 ns      3.458 ns
clock skew                                not kept      0.877 ns      0.678 ns
setup, worst (func, slow)                 +0.501 ns     +0.517 ns     +0.245 ns
hold, worst (fast)                        +0.029 ns     +0.007 ns     +0.086 ns
power over the workload's window          5.03 mW [2]_  101.81 mW     102.87 mW
static IR drop                            0.105% [2]_   0.107%        0.116% (1.39 mV)
standard-cell area                        651,537 um2   651,667 um2   660,413 um2
placed cells                              49,163        49,173        49,687
========================================  ============  ============  ============

.. [2] Averaged over the whole workload run; F3 and C1 judge the full-load
   span only.

The worst paths of each mode, from the sign-off's reports:

=====  =====  ========  ========  ===============================================  ==================================================
mode   check  corner    slack     from                                             to
=====  =====  ========  ========  ===============================================  ==================================================
func   setup  slow      +0.2455   ``banks[0].accumulator.memory.macro`` (read)     ``banks[0].accumulator.write_data[26]``
func   hold   fast      +0.0864   ``banks[2].accumulator.result[11]``              ``output_buffer.spare[83]``
shift  setup  slow      +5.5346   ``rst_n``                                        ``window.current[5]`` (reset)
shift  hold   fast      +0.0864   ``banks[2].accumulator.result[11]``              ``output_buffer.spare[83]``
=====  =====  ========  ========  ===============================================  ==================================================

Setup margin fell from 0.50 to 0.25 ns. The band roots make the tree about
0.5 ns deeper, and its spread at the slow corner is 0.54 ns against 0.31 ns,
so the bank registers that capture the macro reads are clocked less after
the macros than in run F2, and the global-route hold repair put delay cells
on nets that those read paths share. Closing that spread (the balance
passes take one delay cell at a time and move late subtrees only within
150 um) is the next improvement of the tree; it was not tried here.

What this run left unjudged or open:

- Metal density is not judged by the sign-off's drc ("density was not
  checked"), and no metal fill is drawn.
- Glitch power is not counted (activity from a run without cell delays).
- Four clock nets that feed clock-gate inputs still reach across a band of
  the accumulator column; none reaches a register.
- The views' Liberty models are written at the slow and fast corners only.

RL1: the release run of release 1.0
====================================

``make signoff`` without ``--record`` in a fresh checkout of ``b00139f``
(the flow of C1; the commits between change documents, run records and the
views stage that writes ``chert_roi_latency_*.txt``) with an empty build
folder and no stage copied, then ``signoff run signoff/chert_roi.toml
--release`` on the same build. Without ``--record``, the sign-off's record
check compares the run's main figures with ``runs/signoff.csv`` of run C1.
Synthesis to the views took 1 h 51 min (clock tree 3 min, global route 12,
detailed route 32, ECO 52), the sign-off 62 min (drc 47 min), the own
checks 6 min, the release run 19 min. The excerpt of both logs is in
``runs/signoff_rl1.txt``.

Every stage on the way:

- Clock tree: the same log as C1's up to the last legalisation, whose
  mirroring gave 2,198,813.1 um of HPWL against C1's 2,198,816.2 um; the
  run is not bit-identical from there on, although the thread count is
  pinned.
- Global route: no overflow, slow setup +0.131 ns, fast hold +0.061 ns (as
  in C1 to the picosecond), total wire 3,141,662 um against 3,141,676.
- Detailed route: 0 violations, 2,503,905 um of wire (C1: 2,504,190).
- ECO, on the extraction at both corners: before, slow setup +0.092 ns,
  slow hold -0.001 ns and fast hold -0.092 ns; the stage resized 44 cells,
  added 35 buffers and 20 hold buffers, rerouted 563 nets and added 41
  diodes in two antenna rounds.
- Final report of the flow: slow setup +0.237 ns, slow hold +0.151 ns, fast
  setup +3.084 ns, fast hold +0.084 ns; the sign-off's func mode gave
  +0.2365, +0.1514, +3.0673 and +0.0837 ns.

The verdicts::

    make signoff:                  SIGNOFF PASS chert_roi: 31 passed; not applicable: frozen, rebuilt, levels
    make -k checks:                every own check PASS, check-views: 26 passed, 0 failed
    signoff run ... --release:     SIGNOFF PASS chert_roi: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed all 27 of its items: each main figure lies within
2% of C1's (for slacks, 2% of the period). The release run ran 590 rules of
the kit's DRC deck, the sign-off leaving the kit's extra rules out of a
release of over 10,000 cells; the run of ``make signoff`` ran 862 rules on
the same GDS and found no violation.

Figures against run C1, all the sign-off's:

========================================  ============  ============
figure                                    C1            RL1
========================================  ============  ============
setup, worst (func, slow)                 +0.2455 ns    +0.2365 ns
hold, worst (fast)                        +0.0864 ns    +0.0837 ns
shift recovery, worst (slow, ``rst_n``)   +5.5346 ns    +5.5227 ns
port skew, worst port register            0.315 ns      0.307 ns
register clock slew, typical, worst       60.3 ps       60.3 ps
register clock latency, mean, slow        3.458 ns      3.454 ns
clock skew                                0.678 ns      0.667 ns
earliest macro clock pin before the mean  0.511 ns      0.508 ns
power over the full-load span             102.87 mW     102.87 mW
static IR drop                            0.116%        0.118% (1.42 mV)
standard-cell area                        660,413 um2   660,505 um2
placed cells                              49,687        49,712
wire                                      2,510,696 um  2,510,757 um
========================================  ============  ============

The worst paths are the same as C1's: the func setup path runs from
``banks[0].accumulator.memory.macro`` (read, ``A_DOUT[1]``) to
``banks[0].accumulator.write_data[24]``, and hold in both modes from
``banks[2].accumulator.result[11]`` to ``output_buffer.spare[83]``.

The earliest macro pin (0.508 ns before the register mean) is read from the
views stage's ``chert_roi_latency_slow.txt``; the figure for C1 comes from
the same script run on C1's database. What RL1 leaves unjudged or open is
the list under run C1 and the README's open items.
