.. ==========================================================================
.. clock_tree_route.rst : clock tree and first global routes
.. ==========================================================================

==============================================
Runs B1 and B2: clock tree and global route
==============================================

Both runs start from the placement of run R1 (``make place``). B1 and B2
ran on a copy of the database in a scratch folder, and run B3 repeats B2's
clock tree through ``make cts`` at commit ``f699bb9``, on the placement of
commit ``d5b750c``,
which differs from R1 only in the netlist's vector ports. B3's figures equal
B2's to the picosecond.

Clock tree
==========

The tree builder alone spread the register latencies over about 1 ns and
left the accumulate domain 0.5 ns behind the pixel domain, so
``flow/cts.tcl`` adds its own passes after ``clock_tree_synthesis``: a
balance pass that buffers the head of early register branches, a fanout
split where a buffer drove more than the kit's limit of 8, a pass that hangs
each macro's clock pin on its own buffer from an upper net so that the
macros are clocked early, and a pass that moves registers more than 120 um
from their leaf onto a nearer leaf of the same gated tree. The last was
added in B2, because B1 left 40 register clock pins over 150 ps of slew at
the slow corner (worst 0.427 ns at ``output_buffer.res_sum[9]``), with sinks
up to 1,065 um from their leaf buffer.

The figures after the tree are listed below (setup and hold with estimated
parasitics).

=================================  ==================  ==================
figure                             B1                  B2 and B3
=================================  ==================  ==================
setup WNS, slow (ns)               +0.572              +0.551
hold WNS, slow / fast (ns)         +0.044 / +0.044     +0.047 / +0.035
register latency, slow (ns)        2.948 to 3.351      2.938 to 3.244
register skew, slow (ns)           0.403               0.306
macros early, slow (ns)            0.30 to 0.40        0.30 to 0.41
macros early, fast (ns)            0.14 to 0.18        0.12 to 0.18
worst clock-pin slew, slow (ns)    0.427               0.174
hold buffers                       243                 not counted
=================================  ==================  ==================

Global route
============

B1's first global route failed after 15 minutes.

::

    [ERROR GRT-0116] Global routing finished with congestion.
    Metal2 25, Metal3 33, Metal4 86, Metal5 33 overflow, total 177

Every one of the 156 markers lay between x 1500 and 1800 um and y 200 and
400 um, the passage between table macro 3 and the accumulator column. The
cells there are mostly window logic (756), accumulator and stage registers,
placement buffers, control, and 67 clock and hold cells. The placed database
through the same script had no overflow, so the clock tree and the hold
buffers tipped the passage over. Clearing the non-default rules of 248
clock nets did not help (104 markers against 94), and a region adjustment
over the passage made it worse (805).

Lower layer adjustments (0.55, 0.40, 0.10 and 0.10 on Metal2 to Metal5, in
place of 0.65, 0.50, 0.15 and 0.15) routed with no overflow at 18.4% usage,
and are now in ``flow/global_route.tcl``.

With routed parasitics hold fell to -0.804 ns on 334 endpoints, the worst at
``control.access_rdata[10]/SCD``, a scan path. The global router detours 35
clock nets in the crowded passage to over twice their placed wire
(``delaynet_74_clk``: 0.068 pF placed, 0.379 pF routed), which moves the
launch and capture clocks of neighbouring chain flops apart. The first hold
repair ran inside the incremental routing window and had not finished after
30 minutes, so repair now runs before it, as in the stock flow. B2, with the
tree's register moves, starts repair at -0.213 ns on 171 endpoints.

The repair inside incremental routing still had not finished after 40
minutes, because each hold buffer reroutes its congested neighbourhood. The
script now writes the routed estimate to a SPEF, repairs on those frozen
parasitics, and routes once more. The SPEF reproduces the estimate (worst
hold -0.5612 ns estimated, -0.5608 ns from the SPEF, on B1's routes). In B2
the first route had no overflow (18.17% usage), setup repair ended at
+0.077 ns, and hold repair started at -0.231 ns on 200 endpoints. The run
was still repairing hold when this record was written, so the second route
and its figures are not known.

Open
====

No run has finished detailed routing. The passage between table macro 3 and
the accumulator column is the cause to remove in the floorplan: the window
and control logic that the placer pulls there, the register port and the
south output-buffer half share it with the channel's exit wires. Hold repair
after global routing is slow (over 20 minutes for 171 endpoints). Timing
after the tree rests on estimated parasitics.

Later runs (global and detailed routing, the ECO stage and the whole
sign-off) are recorded in ``runs/routing.rst``; the passage was routed there
without a floorplan change, by lower layer adjustments and incremental
routing of the repairs.
