.. ==========================================================================
.. runs.rst : table of the flow runs of chert_roi
.. ==========================================================================

=================
Chert-ROI runs
=================

Each run of the flow that decided something is listed below, with the stage
that it reached. Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV
and the specification's uncertainty. Before the clock tree the clocks are
ideal. Overflow is the global router's total, and area is the standard-cell
area after the stage. A record of each run is in the file named.

======  ========  ===============  ========  ========  =========  ========  =====  ===========  =========================
run     commit    stage reached    WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)   record
======  ========  ===============  ========  ========  =========  ========  =====  ===========  =========================
S1      scratch   detailed place   +0.238    0         -0.412     20        n/a    not kept     placement_first.rst
R1      4d7c262   detailed place   +0.619    0         -0.398     0         n/a    589,324      placement_first.rst
S3      scratch   detailed place   +0.643    0         not kept   918       n/a    not kept     synthesis_lanes.rst
B1      scratch   global route     +0.572    0         -0.804     177       n/a    621,706      clock_tree_route.rst
B2      scratch   global route     +0.551    0         -0.213     0         n/a    not kept     clock_tree_route.rst
B3      f699bb9   clock tree       +0.551    0         +0.035     n/a       n/a    621,421      clock_tree_route.rst
======  ========  ===============  ========  ========  =========  ========  =====  ===========  =========================

S1, S3, B1 and B2 ran from scratch copies of the scripts, so they have no
commit. From B1 on, WNS and hold are after the clock tree with estimated
parasitics, and B1's and B2's hold is the routed figure before hold repair.
The DRC column counts the router's markers and is filled from detailed
routing on.
