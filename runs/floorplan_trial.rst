.. ==========================================================================
.. floorplan_trial.rst : both outlines at global placement and global route
.. ==========================================================================

==================================================
Floorplan trial of the compact derivative (run T1)
==================================================

Run T1 takes the requirements' outline (``chert_roi``, releases 1.x) and
the compact derivative's outline (``chert_roi_compact``, 2,450.88 x
1,205.82 um) through global placement, the clock tree and global route at
one commit, ``make grt`` and ``make grt CONFIG=chert_roi_compact``, and
``make trial-report`` reads the table channel's own density, the congestion
map and the wire length of each. The derivative did not route in T1: its
global route ends with overflow, for the cause given in section 3. Detailed
routing was therefore not started.

1 Requirements' outline
=======================

At ``02601f7`` the configuration ``chert_roi`` rebuilds release 1.1. Its
synthesised netlist, floorplan, detailed placement and tree databases have
the md5 of run RL2's (``1_synth.v`` 36a5bcd7, ``2_1_floorplan.odb``
723431b5, ``3_3_dplace.odb`` 2aa9b116, ``4_cts.odb`` 1974bcf9). Its global
route database differs from RL2's in bytes (29cbb348 against 56868d1d),
while the DEF and the routing guides written from the two are the same
and the stage's slacks and log agree but for run times. An earlier pass
through global route, with the tree script before its stages became
settings, gave RL2's ``5_1_grt.odb`` byte for byte, and after the
derivative's two further tree stages (``531cf3f``) 1.1's tree stage gave
RL2's ``4_cts.odb`` again. The derivative's settings and stages therefore
reach nothing of 1.1 up to global route.

2 Side by side
==============

The figures of both outlines are listed below. Placed timing is the
detailed placement report at the slow corner with ideal clocks, scan flops,
clock gates, 5% OCV and the specification's uncertainty. The estimate is the
router's run on the placed database without layer adjustments, and global
route is the flow's stage with the adjustments of ``flow/global_route.tcl``.
Densities are cell area over row area.

The runs are these. T1 is ``chert_roi`` and T1b ``chert_roi_compact``,
both ``make grt`` at ``02601f7``. T1a is the derivative with 1.1's tree
script less its trunk and no passage blockage, T1c adds a region holding
each pair's accumulators and bank sums in its channel, T1d one holding the
accumulators alone, T1e is T1b with a global placement density of 0.70 in
place of 0.60, and T1f is T1d with each region two rows short on the side
where T1d's cells could not be legalised. T1g is T1b with the gap between
the tables cut from 40 to 20 um, which moves the east tables 20 um west and
widens the rows of each east passage from 60 to 80 um (the north pins,
centred on the gap, move 30 um west), and T1h is T1g with the placement
density of T1e. T1a and T1c to T1h ran from scratch copies of the
scripts.

=======================================  =================  ============  =============  =========  ==================  =========  =========  =========  =========
figure                                   T1 (1.x)           T1a           T1b            T1c        T1d                 T1e        T1f        T1g        T1h
=======================================  =================  ============  =============  =========  ==================  =========  =========  =========  =========
starting utilization                     52.86%             68.06%        68.06%         68.06%     68.06%              68.06%     68.06%     68.06%     68.06%
table channel density, global placement  33.37%             50.17%        52.49%         not read   not read            not read   not read   not read   not read
whole-core density, global placement     29.36%             50.16%        50.17%         not read   not read            not read   not read   not read   not read
placed setup slack, slow                 +0.619 ns          +0.336 ns     +0.252 ns      -2.908 ns  no legal placement  +0.201 ns  -0.180 ns  +0.462 ns  +0.303 ns
placed hold slack, worst corner          -0.398 ns          -0.434 ns     -0.422 ns      -0.445 ns  n/a                 -0.448 ns  -0.410 ns  -0.426 ns  -0.440 ns
estimate overflow, detailed placement    0                  1,924         1,784          14,041     n/a                 1,098      7,753      580        1,291
global route overflow                    0                  1,113         133            not run    not run             stopped    not run    stopped    stopped
setup slack at global route, slow        +0.287 ns          failed        failed         n/a        n/a                 n/a        n/a        n/a        n/a
hold slack at global route, slow, fast   +0.239, +0.064 ns  failed        failed         n/a        n/a                 n/a        n/a        n/a        n/a
table channel density, global route      35.78%             not read      55.12%         n/a        n/a                 not read   n/a        n/a        n/a
router's total wire length               3,237,386 um       3,611,656 um  3,735,453 um   n/a        n/a                 n/a        n/a        n/a        n/a
length of the stored routes              2,475,504 um       none          none           n/a        n/a                 not read   n/a        n/a        n/a
half-perimeter length, global route      2,241,829 um       not read      2,338,600 um   n/a        n/a                 not read   n/a        n/a        n/a
channel congestion, mean and max         24.1%, 73.9%       not read      41.1%, 91.7%   n/a        n/a                 not read   n/a        n/a        n/a
congestion beside the macros, mean, max  22.9%, 100%        not read      48.8%, 109.1%  n/a        n/a                 not read   n/a        n/a        n/a
=======================================  =================  ============  =============  =========  ==================  =========  =========  =========  =========

3 Congestion of the derivative
==============================

The derivative's global route fails in the east passages, the 60 um of
rows between the east end of the table rows and the halo of the
accumulator column. In 1.x a table row and an end of the column stand side
by side over 28 um of height. In the derivative, with 340 um less core, they
do so over 205 um at each end, and every wire between the channel and the
strips above and below the column (result pins, output buffer halves,
register port) runs through that stretch. Vertical routing cannot cross a
macro, and the TopMetal1 via stacks stand in each passage twice.

The placement adds to it. In T1a the placer put 1,124 of bank 0's 1,333
accumulate-loop cells and 487 of its bank-sum cells in the strip above the
column, and 862 of bank 3's cells in the strip below it, although both
macros' pins face the channels. Release 1.1 keeps bank 0's loop in its
channel (1,284 cells). The derivative's shorter table channel pushes the
token stages east into the accumulator channels (625 cells in the northern
one), which leaves the outer banks no room at the placement density. The
loop's wires then round the macro or cross it, and the congestion report
of T1a puts 1,039 of its 1,100 overflow markers on cells without free
tracks over accumulators 0 and 3.

T1b keeps cells out of the passages where a table row and a column end meet
(``passage_blockage`` in the outline settings) and builds the tree net by
net (``runs/clock_tree_compact.rst``), which removes 1.1's tree's long
lift nets. The southern passage then routes, and the 133 of overflow left
are in the northern passage and over accumulator 0. The bank loops still
sit beyond their macros (the same counts as T1a). T1c held each pair's
accumulators and bank sums in its channel with a placement region: the
placer packed the regions to 0.88 and 0.95, and the repair left a 4.5 ns
slew on a control net to accumulator 2 (-2.908 ns) and 14,041 of estimated
overflow. T1d held the accumulators alone, which kept every loop in its
channel at +0.331 ns after global placement but left three cells that
detailed placement could not legalise (DPL-0036). T1e raised the placement
density to 0.70, which left 975 of bank 0's cells in the strip and took the
estimate to 1,098, but its global route ran three rounds of 30 extra
iterations without clearing the overflow and was stopped, so its final
overflow was not reported. T1f legalised T1d's placement (-0.180 ns,
7,753 of estimated overflow, the channels now packed) and then failed the
legalisation of the tree stage (DPL-0036).

The wider passage of T1g cut the estimate at detailed placement to 580
and raised placed setup to +0.462 ns, the best of the trial, and its
floorplan check passed 37 of 37 items. Its global route ran four rounds of
extra iterations, each after the router dropped the non-default rule of
one more clock net, and was stopped, as was a fresh route of its tree database with
congestion allowed. T1h, T1g at a density of 0.70, placed at +0.303 ns with
an estimate of 1,291, and its global route was stopped in its third round.
On T1h's placement the derivative's tree plan gave its best tree so far
(CT7 in ``runs/clock_tree_compact.rst``).

In T1g's estimate the passages are clear, and 532 of the 580 markers lie
on cells without free tracks over accumulators 3 and 0, where the outer
banks' loops still stand beyond their macros (1,090 of bank 0's cells in
the northern strip, 889 of bank 3's in the southern one).

None of these routes yet. The wider passage is the change with the clearest
gain, and the next steps build on it: the table gap and the north pins'
place as outline settings, and a region for the loops that detailed
placement can legalise, with room for the cells that other groups keep in
the channels, for the outer banks at least.

4 Pictures
==========

The congestion maps of ``make trial-report`` (routed share of the free
tracks of each GCell, worse of horizontal and vertical, on a fresh global
route of the database) are ``runs/trial_congestion_chert_roi.png`` (T1),
``runs/trial_congestion_compact_t1a.png`` and
``runs/trial_congestion_compact_t1b.png``. T1a's was made from the failed
database by a scratch copy of ``flow/trial_report.tcl`` that skipped the
stored routes, which ``TRIAL_FAILED=1`` now does, and T1b's by ``make
trial-report CONFIG=chert_roi_compact TRIAL_FAILED=1``. Both outlines share
one colour scale. The figures of T1a and T1c to T1h marked "not read"
were not measured, and their databases are not kept.

5 Second trial, T2 (mended RTL)
===============================

T2a to T2d ran the derivative to detailed placement or global route from
scratch copies of the scripts, on the RTL of the pixel-port mend (its
synthesised netlist is release 1.2's). Every one of them has T1g's table
gap of 20 um (80 um east passages), made an outline setting in the copy.
Their databases are not kept. Figures are the flow's own: placed slack at
the slow corner with ideal clocks, and the router's estimate at the end of
detailed placement (``3_3_dplace.rpt`` and its congestion report, binned by
100 um here).

=======================================  ============  ================  ==================  ==================
figure                                   T2a           T2b               T2c                 T2d
=======================================  ============  ================  ==================  ==================
loop placement                           free          regions, pairs,   regions, pairs,     regions, outer
                                                       inclusive         others pushed out   banks only
placed utilization                       70.67%        70.77%            70.77%              n/a
placed setup slack, slow                 -0.141 ns     -5.454 ns         +0.075 ns           global placement
                                         (one end)                                           failed (GPL-0301)
accumulate loop class, placed            +0.505 ns     n/a               +0.075 ns           n/a
estimate overflow, detailed placement    746           not read          7,551               n/a
cells moved into a region before         none          2,827             364                 n/a
legalisation
half-perimeter growth at legalisation    not read      16%               7%                  n/a
global route                             stopped       not run           not run (stopped    not run
                                                                         in the tree stage)
=======================================  ============  ================  ==================  ==================

T2a repeats T1g on the mended RTL. Its estimate has 746 of overflow, 703 of
it vertical, and 706 of the 746 lie between x = 1,700 and 2,400 um and
y = 100 and 300 um, over accumulator 3. Bank 3's loop
again stands beyond its macro (913 of its cells in the southern strip,
1,054 of bank 0's in the northern one); inside the channels the places that
the outer loops miss hold the window stage (430 cells in the lower channel),
control (188) and the token stages (493 in the upper channel). Its global
route ran extra iterations, dropped the non-default rule of ``clk_regs``
and was stopped unconverged.

T2b held each pair's accumulator cells (2,666 a pair) with a placement
region over its channel's rows, from the east edge to 150 um west of the
column. The global placer placed the members in their regions, but it
places the top level over the whole core (its region area is the core's)
and let other cells into the regions, and detailed placement stopped on a
repair buffer that ``repair_design`` put at the centre of its loads in the
gap between the pairs, where only region rows lie within reach
(DPL-0036). With a hook that adds such cells to the nearest region before
each legalisation, 2,827 cells joined, among them logic west of the
column between the channels; legalisation grew the half-perimeter length
by 16% and placed setup fell to -5.454 ns on the scatter array's sums.

T2c made the regions exclusive (the global placer's figures did not
change), held the members after global placement and pushed the other
cells out of the regions in an incremental global placement with
blockages over them (173 and 147 left inside), and the hook took only
cells inside a region or in the column's own span (364). The loops then sat
in their channels (1,245 and 1,240 cells of banks 0 and 1 in the upper
channel, 1,212 and 1,231 of banks 2 and 3 in the lower one) at +0.075 ns,
but the cells pushed out went beyond the end macros: the token stages (565),
bank sums (837) and window stage (158) into the northern strip, the window
stage (702), control (633) and token stages (186) into the southern one.
The estimate's overflow rose to 7,551, over accumulators 3 and 0 again.

T2d held only the outer banks' loops, each in 60% of its channel's rows
beside its macro, and global placement stopped at once (GPL-0301, 225%
utilization): the placer gives each region 44,021 um2 of fixed area
whatever its size (the same in T2b and T2c), so the 51,914 um2 region had
7,893 um2 for 17,764 um2 of cells.

The channels between the accumulator pairs (about 87,000 um2 each inside
the halos) cannot hold both banks' loops and the token stages, window and
control cells that the placer also pulls towards the accumulators, and the
strips beyond the end macros, the only rows near them, are reached across
a macro. Keeping the loops in their channels moves the crossing to other
cells rather than removing it. None of T2a to T2d was kept.
