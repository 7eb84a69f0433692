.. ==========================================================================
.. routing.rst : global and detailed routing runs of chert_roi
.. ==========================================================================

=====================
Chert-ROI routing runs
=====================

These runs start from the placed database of run R1 and the clock tree of
run B3 (``runs/clock_tree_route.rst``). Slacks are from the flow's own
timing (OpenSTA in OpenROAD) at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C), with the specification's uncertainty and 5% OCV.
At global route the parasitics come from the router's estimate, after
detailed routing from OpenRCX with the platform's rules.

G1: two repair rounds with full routes
======================================

Scratch scripts. Global routing at layer adjustments 0.55, 0.40, 0.10 and
0.10 on Metal2 to Metal5. Each repair round writes the routed estimate to a
SPEF, repairs on those frozen parasitics with the placement estimate for new
nets (so that the resizer does not call the router for every buffer), and
routes the whole block again. 17 minutes.

- Overflow 0 after every route (usage 18.17%, 18.39%, 18.53%).
- Round 1: 200 hold endpoints, 125 buffers; round 2: 56 endpoints, 7
  buffers.
- Slow setup +0.114 ns, slow hold +0.096 ns, fast hold -0.138 ns (TNS
  -0.252 ns).
- Slew of up to 2.05 ns on ``tables[3]`` ``A_DIN`` and 3.72 ns on
  ``accum_access_data[15]``: register-port nets from the south-east control
  to the macros. Their routed wire was 0.415 to 0.617 pF against 0.132 to
  0.263 pF placed, because the router took them round the passage between
  table macro 3 and bank 3 (about 2.9 mm of wire for 330 um of distance).

D1: detailed route of G1
========================

Scratch run of the committed detailed-route script (four threads) on G1's
database, to time the router and try the later stages.

- 81 minutes 33 seconds, three passes (the route and two antenna rounds).
  Violations 12,070 after the first iteration, 0 at the end; 0 antenna
  violations.
- Finishing (fill, views, extraction): 54 seconds.
- Extracted timing: slow setup -1.123 ns (TNS -3.593 ns, six
  ``control.access_rdata`` endpoints), slow hold -0.119 ns, fast hold
  -0.028 ns. The worst path runs from ``banks[0]`` ``A_DOUT[14]`` through
  an a22oi_1 that drives 0.209 pF with 2.67 ns of slew and a nor2_1 that
  drives 0.163 pF with 2.07 ns. The Liberty limit of 2.5 ns let
  ``repair_design`` pass the first.
- OpenRCX skips a second process corner on the same model (RCX-0433), so
  one nominal corner is extracted and written under both corner names.

Decision: the flow repairs slew to 0.75 ns (``set_max_transition`` in the
clock-tree, global-route and ECO scripts, not in the sign-off SDC), and
lowers the layer adjustments so that the register-port nets do not detour.

G2: lower adjustments, full routes
==================================

Scratch scripts. Adjustments 0.45, 0.35, 0.10 and 0.10, repair rounds with
full routes. 15 minutes.

- Overflow 0, no slew violation.
- Slow setup -0.589 ns at ``control.access_rdata[14]/D`` (register read
  back), TNS -0.760 ns; fast hold -0.003 ns. Every full route moved the long
  read-back nets again and undid the previous round's repair.

Decision: route only the changed nets after each repair round
(``global_route -start_incremental`` before the repair, ``-end_incremental``
after it).

G3: incremental repair rounds (committed)
=========================================

Commit ``1d7e743``, the committed placement and clock-tree scripts: the
clock tree (4 minutes 33 seconds) and global routing (18 minutes 2 seconds)
ran from the database of run R1, which ``make place`` rebuilt byte for byte
from the same commit. A release checkout of the same commit rebuilt the
clock-tree database byte for byte too.

- Overflow 0 after the first route and after each of the two repair rounds.
- Slow setup +0.516 ns, TNS 0; slow hold +0.240 ns; fast setup +3.036 ns;
  fast hold +0.063 ns.
- Worst setup endpoints: ``banks[3].accumulator.write_data[23]`` and
  ``[24]`` (accumulate loop), ``input_buffer.pix_ready``.
- Eight pins over the flow's own 0.75 ns slew target, the worst 0.82 ns
  (Liberty's limit is 2.5 ns).

D2: detailed route of G3 (committed)
====================================

Commit ``1d7e743``, eight threads. 56 minutes 27 seconds: the route (six
iterations: 9,445, 4,826, 3,980, 96, 2, 2 violations, then 0) and one
antenna round (14 nets, diodes, 215 then 13 then 0 violations).

- Routing violations 0, antenna violations 0.
- Wire 2,548,450 um, 299,175 vias.
- Extracted (OpenRCX, nominal corner): slow setup +0.673 ns, slow hold
  +0.061 ns, fast setup +3.208 ns, fast hold +0.010 ns.

F1: first whole sign-off (commit 1d7e743)
=========================================

``make signoff`` in a clean checkout of ``1d7e743`` with an empty build
folder: every stage from synthesis to GDS, then ``signoff run`` on the whole
configuration (no ECO stage existed yet). The checkout stood outside the
project's usual place, so ``lock`` had nothing to compare (N/A). A second
copy of the same database, in the project's place, was judged by a scratch
configuration without the fault entries (run F1b below), with the same
results wherever both ran.

Every check whose item passed but which still had a row in
``signoff/pending`` failed on that row alone ("nothing fails under the
pending row"), since the rows were written before any routed database
existed. Apart from those rows, the run found:

- ``electrical``: four macro pins over the slew limit at the slow corner,
  the worst ``table_read.tables[3].memory.macro/A_DIN[20]`` at 0.6957 ns
  against at most 0.5952 ns.
- ``slack``: fast-corner hold -0.002 ns on two endpoints, from
  ``stages[8].token_stage.token_out[20]`` to ``banks[2]`` ``A_ADDR[4]``.
- ``clocks``: 44 of 3,411 register clock pins over 150 ps at the typical
  corner, the worst ``output_buffer.spare[59]`` at 313.11 ps, in both modes.
- Every other check passed: design, size, structure, placement, bench,
  antenna, grid, parasitics, crossings, corners, equiv, coverage, macros,
  constrained, exceptions, sdc, gatesim, mutants, power, ir, routing, rtl,
  lvs, drc (3,309 s; density is not checked by it) and goals.

Cause of the clock slew: the tree builder clusters leaf sinks without regard
to the macros. The 44 pins hang on 13 leaf nets whose loads lie above and
below an accumulator macro, or across one from their buffer, and the router
takes them round it: ``clknet_5_18_0_output_buffer.spare_clk`` spans 125 x
246 um between its pins and was routed with 1.6 mm of wire (0.272 pF, west
to x = 1,699 um and back). At the slow corner 83 pins on 24 nets are over
150 ps; the slow corner's slew was 1.16 to 1.29 times the typical one.

Decision: the ECO stage (``flow/eco.tcl``) buffers each load group that lies
over 60 um from its leaf driver, with groups split at 100 um (a macro is
137 um tall), and repairs slew with a 10% margin so that the macro pins
clear the derated bar.

F1b: ECO trial and sign-off of the result (scratch)
===================================================

The ECO stage as it was before the clock-leaf pass (repair to 0.05 ns of
hold, no slew margin) on D2's database: 11 buffers and 9 resizings for slew,
14 hold buffers, 33 cells changed, 81 nets routed again, 28 minutes, most of
it in the router's pin access and five iterations from 1,921 violations to
0. Extracted: slow setup +0.675 ns, slow hold +0.133 ns, fast hold
+0.048 ns. ``signoff run`` on a scratch configuration (the project's, less
the fault entries) then failed only ``electrical`` (two ``banks[2]`` pins at
0.6045 ns against 0.5952 ns) and ``clocks`` (the same 44 pins); drc, lvs and
all else passed.

E1: ECO stage with the clock-leaf pass (commit 384494c)
=======================================================

``make gds`` in a clean checkout of ``384494c``. The stages up to detailed
routing were those of F1, taken from its build folder, since their inputs
and hence their stamps were unchanged; the ECO, finishing and GDS stages
ran anew. The ECO stage took about 40 minutes.

- Before (the ECO's own extraction): slow setup +0.673 ns, slow hold +0.061 ns, fast hold +0.010 ns;
  83 register clock pins over 150 ps at the slow corner.
- 27 clock-leaf buffers on 24 leaf nets; repair_design: 51 slew and 5
  fanout violations, 26 cells resized, 19 buffers; hold: 14 endpoints, 14
  buffers; no setup violation. 84 cells changed, 195 nets routed again
  (2,717 violations after the first iteration, 0 after the fifth), one
  antenna round (1 net), 0 routing and 0 antenna violations at the end.
- Wire 2,545,634 um, 300,000 vias.
- Finishing report (OpenRCX, nominal corner): slow setup +0.670 ns, slow
  hold +0.154 ns, fast setup +3.233 ns, fast hold +0.037 ns; no slew,
  capacitance or fanout violator against Liberty.
- Register clock pins over 150 ps at the typical corner on the flow's own
  extraction: 0 (the worst of F1 was 313 ps).

An earlier commit of the same stage (``591cb39``) called
``sta::network_changed`` after the clock-leaf buffers; the timer then read
every slack as infinite, the repair found 3 slew violations and no hold
endpoint, and the finishing report showed fast hold +0.009 ns and a table
macro pin at 0.63 ns of slew. That database was not signed off.

The ECO report's own "after" line (slow hold +0.133 ns, fast hold
+0.051 ns) rests on placed estimates for the touched nets; the finishing
report's figures above are extracted.

F2: whole sign-off after the ECO (commit 384494c)
=================================================

``make signoff SIGNOFF_FLAGS=--record`` in the checkout of E1. Excerpt in
``runs/signoff_f2.txt``, figures in ``runs/signoff.csv``.

- SIGNOFF FAIL: 29 checks passed; ``clocks`` failed on port skew alone,
  ``output_buffer.spare[45]`` at 3.575 ns against a mean of 2.995 ns over
  the 289 port registers (0.581 ns, at most 0.5 ns), slow corner, func.
- Worst setup slack +0.501 ns (func, slow), worst hold slack +0.029 ns
  (func, fast); shift: setup +5.598 ns, hold +0.031 ns.
- Worst register clock slew 119.6 ps at the typical corner (313 ps in F1).
- IR drop 0.105% (1.26 mV), power 5.03 mW over the workload at the typical
  corner, drc 0 violations (3,388 s; density not judged), lvs clean.
- 49,163 placed cells, 651,537 um2 of standard cells, 2,545,634 um of wire.
- The nine fault entries each turned their own check to a failure.

Cause of the miss: the register's group got its clock-leaf buffer behind
the leaf net that runs round accumulator bank 0, so the wire and the new
buffer both add to its latency.

E2: clock-leaf buffers on the parent net (commit 872479d, partial)
==================================================================

The ECO script of ``872479d``, run by hand on D2's routed database and its
extraction in a scratch folder, then finishing and the GDS. Each new
clock-leaf buffer takes its leaf driver's input net where that net has
fewer than eight loads (20 of the 27 buffers; the seven others stay on the
leaf net). 91 cells changed, 219 nets routed again, 21 hold buffers.

- Finishing report: slow setup +0.670 ns, slow hold +0.060 ns, fast hold
  +0.020 ns.
- ``signoff run --only clocks,slack,electrical,structure,antenna,routing,
  placement,equiv,macros`` on a scratch configuration (the project's, less
  the fault entries): every item passed. Port skew 0.377 ns, worst clock
  slew 111.9 ps, setup +0.517 ns, hold +0.007 ns (func, fast).
- Not run on E2: drc, lvs, gatesim, rtl, power, ir and the other checks.
  A leaf buffer whose loads all moved is left driving nothing.
