.. ==========================================================================
.. clock_tree_compact.rst : clock tree of the compact derivative, first tries
.. ==========================================================================

=========================================
Clock tree of the compact derivative
=========================================

The derivative's ``clk`` tree has no trunk and must reach a mean register
latency of at most 2.5 ns at the slow corner, with at most 0.40 ns of skew,
at most eight loads a net, the macros at most 0.5 ns before the register
mean and 150 ps of register clock slew at the typical corner
(specification, section 19.5). This record holds the first tries, made on
the derivative's detailed placement of run T1a (``3_3_dplace.odb``, md5
``8bd1abe3``) in scratch folders, each at the tree stage on placement
parasitics (slow corner, latest arrival, 3,319 ``clk`` registers). None of
them meets the latency and skew targets together yet.

1 Builder
=========

Release 1.1's builder settings, built from the clock ports, leave a mean of
3.20 ns before any stage of the flow's own. The builder balances every
gated tree against the slowest one with chains of delay buffers (163 on
``clk``, placed about 35 um apart), so even the latest path holds a chain
of thirteen buffers that adds 1.4 ns. ``-delay_buffer_derate 0`` changed
nothing, and ``-no_insertion_delay`` made the tree later. Given every clock
net by name (``-clk_nets`` with the two ports and the 63 gate outputs), the
builder builds each net on its own and adds only the delay buffers that
balance the sinks of one net (13 on ``clk``). The distance between
buffers then sets the depth of the long runs from the ``clk`` pin at
x = 815.52 um on the north edge to the east end of the core.

The probes are listed below. Latencies are in ns.

=====  ===============  ========  ========  =====  =====  =====  =====  =====  ======
probe  clock nets       distance  diameter  mean   min    p10    p50    p90    max
=====  ===============  ========  ========  =====  =====  =====  =====  =====  ======
TB1    ports            200 um    60 um     3.202  2.906  3.041  3.170  3.368  3.618
TB2    ports, derate 0  200 um    60 um     3.202  2.906  3.041  3.170  3.368  3.618
TB3    ports, no ins.   200 um    60 um     3.401  1.524  2.743  3.610  3.964  4.253
TB4    every net        200 um    60 um     2.879  1.730  2.602  2.898  3.126  3.625
TB5    every net        250 um    100 um    2.831  1.721  2.591  2.842  3.101  3.591
TB6    every net        300 um    100 um    2.575  1.670  2.365  2.520  2.978  3.217
TB7    every net        300 um    150 um    2.575  1.670  2.365  2.521  2.978  3.217
TB8    every net        400 um    60 um     2.660  1.674  2.454  2.656  3.094  3.324
TB9    every net        400 um    100 um    2.660  1.674  2.454  2.656  3.094  3.316
=====  ===============  ========  ========  =====  =====  =====  =====  =====  ======

The cluster diameter does not matter above 100 um, and 300 um between
buffers gives the shallowest tree. Building every net on its own is worth
0.3 ns, and the distance another 0.3 ns.

2 Stages of the flow
====================

The custom stages of ``flow/cts.tcl`` were written for 1.1's tree, whose
gated trees the builder had already balanced. Run on an unbalanced tree
they misbehave, and which of them run is now a setting of each outline
(``tree_stages``). The results at the end of the tree stage are listed
below. Skew is the spread of the ``clk`` registers, and the macro lead is
the earliest and latest macro clock pin before the register mean.

=====  ============  ====================================  =====  =====  =====  =====  ===========  ======  =========
try    builder       stages                                mean   min    max    skew   macro lead   slew    delay
                                                                                                    (slow)  buffers
=====  ============  ====================================  =====  =====  =====  =====  ===========  ======  =========
CT1    ports, 200    1.1's without the trunk               3.108  1.517  3.925  2.408  0.26-0.36    0.373   553
CT2    every, 300    leaves, gates, lifts, balance,        2.895  2.241  3.360  1.120  0.75-1.03    0.369   3,934
                     outliers, macros
CT3    ports, 200    as CT2                                3.115  1.517  4.019  2.502  0.27-0.36    0.368   498
CT4    ports, 300    as CT2                                2.732  1.104  3.616  2.512  0.22-0.35    0.520   330
CT5    every, 300    as CT2 without outliers               2.664  2.317  3.457  1.139  0.52-0.79    0.369   45
=====  ============  ====================================  =====  =====  =====  =====  ===========  ======  =========

Slew is the worst clock pin at the slow corner, against 0.188 ns in 1.1's
tree (run RL2). CT1 is the tree of run T1a. Its regional-leaf and
far-register stages, written for 1.1's tall strips, put a few registers on
leaves 1.5 ns early, and no later stage brings them back. The outlier stage,
which moves subtrees more than 0.15 ns from the mean, runs away on a tree
that the builder did not balance (CT2: 3,934 delay buffers). Without it (CT5) the mean is 2.66 ns, but the two output buffer
gates, each driving 136 registers in both strips across the column, stay
about 0.8 ns late, and the macros are clocked up to 0.79 ns early, past the
0.5 ns rule, because the macro stage can only make a macro earlier.

3 Strip roots and late macro clocks
===================================

Two stages were added for the derivative. Strip roots give a gate whose
registers lie in both strips (the output buffer's head and spare gates)
one buffer in each strip before the builder runs, and the builder works
from those. Late macro clocks put one ``sg13g2_buf_4`` ahead of a macro's
clock pins for each 0.135 ns by which the macro leads the register mean by
more than 0.40 ns. CT6 is CT5 with both, on the placement of run T1b; the
table below sets it beside T1b's own tree stage (CT5's plan).

=====  =====  =====  =====  =====  ===========  ===========  =========
try    mean   min    max    skew   macro lead   slew (slow)  setup
=====  =====  =====  =====  =====  ===========  ===========  =========
T1b    2.648  2.370  3.342  0.973  0.500-0.749  0.481 ns     +0.744 ns
CT6    2.644  2.365  3.156  0.791  0.267-0.407  0.315 ns     +0.763 ns
CT7    2.566  2.325  2.941  0.616  0.278-0.367  0.450 ns     +0.125 ns
=====  =====  =====  =====  =====  ===========  ===========  =========

CT7 is CT6's plan on the placement of run T1h (a 20 um gap between the
tables and a placement density of 0.70, ``runs/floorplan_trial.rst``),
with the late macro stage corrected to treat the two clock pins of a macro
apart where they hang on different nets, which stopped the first try on
that placement (ODB-1200); CT6 repeats exactly with the correction.

The macros now meet the 0.5 ns rule (15 delay buffers) and the worst clock
slew fell to 0.315 ns. The output buffer gates stay late (3.18 and
3.22 ns), as do the control address and read gates (3.16 and 3.14 ns) and
bank 3's sum gate (3.03 ns), so the lateness comes from the path to the
gates, not from the span of their trees. The lift stage finds no net above
any late gate with room for another load, since the builder fills every
net to eight loads, and so lifts none of them. Hold at the tree stage is
+0.014 ns at the slow corner before the routed repair.

4 State
=======

The derivative's tree plan at ``02601f7`` is CT5's: the builder on every
clock net at 300 um with the leaf, gate-output, lift, balance and macro
stages. The commit after ``ce887ea`` adds the strip roots and late macro
clocks (CT6); the rest of this section describes CT5 on T1b. On the placement of run T1b it gives a mean of 2.648 ns (2.370 to
3.342 ns, skew 0.973 ns), the macros 0.500 to 0.749 ns before the register
mean and a worst clock pin slew of 0.481 ns at the slow corner (RL2:
0.188 ns), whose pin was not looked up. It misses the latency target by
0.15 ns and the skew target and the macro rule outright, so it is the
first attempt only.

By gate (T1b's tree database, latest arrival at the slow corner, placement
parasitics), most gated trees reach their registers between 2.50 ns (the
input buffer entries) and 2.90 ns. Four groups are late: the output buffer
head and spare gates (273 registers in both strips, across the column,
3.23 and 3.24 ns), the control address and read gates in the southern
strip (74 registers, 3.16 and 3.14 ns) and bank 3's sum gate (28
registers, 3.08 ns). The table macros are clocked at 1.99 to 2.08 ns and
the accumulator macros at 2.16 to 2.26 ns. The stages that the tree still
needs are therefore a delay stage for early macros and, for the output
buffer, one buffer per strip under each gate, so that neither half waits
for the other. A mean of 2.5 ns also needs the bulk of the gated trees
about 0.2 ns faster, which sets the next attempt's aim at the gates' own
drive (``sg13g2_slgcp_1``) and the depth under them.
