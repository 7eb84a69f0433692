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

======  ========  ================  ========  ========  =========  ========  =====  ===========  =========================
run     commit    stage reached     WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)   record
======  ========  ================  ========  ========  =========  ========  =====  ===========  =========================
S1      scratch   detailed place    +0.238    0         -0.412     20        n/a    not kept     placement_first.rst
R1      4d7c262   detailed place    +0.619    0         -0.398     0         n/a    589,324      placement_first.rst
S3      scratch   detailed place    +0.643    0         not kept   918       n/a    not kept     synthesis_lanes.rst
B1      scratch   global route      +0.572    0         -0.804     177       n/a    621,706      clock_tree_route.rst
B2      scratch   global route      +0.551    0         -0.213     0         n/a    not kept     clock_tree_route.rst
B3      f699bb9   clock tree        +0.551    0         +0.035     n/a       n/a    621,421      clock_tree_route.rst
G1      scratch   global route      +0.114    0         -0.138     0         n/a    not kept     routing.rst
D1      scratch   detailed route    -1.123    -3.593    -0.119     0         0      not kept     routing.rst
G2      scratch   global route      -0.589    -0.760    -0.003     0         n/a    not kept     routing.rst
G3      1d7e743   global route      +0.516    0         +0.063     0         n/a    not kept     routing.rst
D2      1d7e743   detailed route    +0.673    0         +0.010     n/a       0      not kept     routing.rst
F1      1d7e743   sign-off          +0.504    0         -0.002     n/a       0      650,320      routing.rst
F1b     scratch   sign-off          +0.507    0         +0.034     n/a       0      650,690      routing.rst
F2      384494c   sign-off          +0.501    0         +0.029     n/a       0      651,537      routing.rst
E2      872479d   partial sign-off  +0.517    0         +0.007     n/a       n/a    651,670      routing.rst
G4      scratch   global route      +0.173    0         +0.097     0         n/a    not kept     closure.rst
X1      scratch   partial sign-off  +0.501    0         +0.090     n/a       n/a    not kept     closure.rst
P1      scratch   partial sign-off  n/a       n/a       n/a        n/a       n/a    n/a          closure.rst
F3      6356162   sign-off          +0.517    0         +0.007     n/a       0      651,667      closure.rst
C1      c98ff88   sign-off          +0.245    0         +0.086     n/a       0      660,413      closure.rst
RL1     b00139f   sign-off          +0.237    0         +0.084     n/a       0      660,505      closure.rst
BL1     dbf6552   sign-off          +0.238    0         +0.077     n/a       0      660,647      release_1_1.rst
K5      scratch   clock tree        +0.825    0         +0.035     n/a       n/a    not kept     release_1_1.rst
K6      scratch   clock tree        +0.842    0         +0.035     n/a       n/a    not kept     release_1_1.rst
K7      scratch   clock tree        +0.842    0         +0.035     n/a       n/a    not kept     release_1_1.rst
K8      scratch   clock tree        +0.842    0         +0.035     n/a       n/a    not kept     release_1_1.rst
K9      scratch   clock tree        +0.842    0         +0.044     n/a       n/a    not kept     release_1_1.rst
K10     scratch   clock tree        +0.683    0         +0.044     n/a       n/a    not kept     release_1_1.rst
K11     scratch   clock tree        +0.842    0         +0.044     n/a       n/a    not kept     release_1_1.rst
K12     scratch   clock tree        +0.802    0         +0.046     n/a       n/a    not kept     release_1_1.rst
K13     scratch   clock tree        +0.802    0         +0.046     n/a       n/a    not kept     release_1_1.rst
K14     scratch   clock tree        -1.413    -5.299    +0.046     n/a       n/a    not kept     release_1_1.rst
K15     scratch   clock tree        +0.785    0         +0.036     n/a       n/a    not kept     release_1_1.rst
K16     scratch   clock tree        +0.784    0         +0.046     n/a       n/a    not kept     release_1_1.rst
K17     scratch   clock tree        +0.784    0         +0.046     n/a       n/a    not kept     release_1_1.rst
G5      scratch   global route      +0.504    0         +0.061     0         n/a    not kept     release_1_1.rst
G6      scratch   global route      +0.271    0         +0.061     0         n/a    not kept     release_1_1.rst
G7      scratch   global route      +0.309    0         +0.067     0         n/a    not kept     release_1_1.rst
G8      scratch   global route      +0.316    0         +0.061     0         n/a    not kept     release_1_1.rst
G9      scratch   global route      +0.401    0         +0.067     0         n/a    not kept     release_1_1.rst
G10     scratch   global route      +0.287    0         +0.064     0         n/a    not kept     release_1_1.rst
C2      9c3850a   sign-off          +0.416    0         +0.095     n/a       0      646,551      release_1_1.rst
E1      scratch   flow report       +0.486    0         +0.095     n/a       0      not kept     release_1_1.rst
C3      44337e7   sign-off          +0.460    0         +0.098     n/a       0      645,139      release_1_1.rst
E2a     scratch   flow report       +0.355    0         +0.053     n/a       0      not kept     release_1_1.rst
E2b     scratch   flow report       +0.404    0         +0.025     n/a       0      not kept     release_1_1.rst
E2c     scratch   flow report       +0.478    0         +0.074     n/a       0      not kept     release_1_1.rst
E2d     scratch   flow report       +0.473    0         +0.073     n/a       0      not kept     release_1_1.rst
C4      268e0ca   detailed route    n/a       n/a       n/a        n/a       n/a    not kept     release_1_1.rst
C5      b18ba5a   sign-off          +0.525    0         +0.084     n/a       0      645,377      release_1_1.rst
RL2     3bd5257   sign-off          +0.525    0         +0.084     n/a       0      645,377      release_1_1.rst
T1      02601f7   global route      +0.287    0         +0.064     0         n/a    642,784      floorplan_trial.rst
T1a     scratch   global route      n/a       n/a       n/a        1,113     n/a    not kept     floorplan_trial.rst
T1b     02601f7   global route      n/a       n/a       n/a        133       n/a    not kept     floorplan_trial.rst
T1c     scratch   detailed place    -2.908    -74.719   -0.445     14,041    n/a    not kept     floorplan_trial.rst
T1d     scratch   global place      +0.331    0         n/a        n/a       n/a    not kept     floorplan_trial.rst
T1e     scratch   global route      n/a       n/a       n/a        stopped   n/a    not kept     floorplan_trial.rst
T1f     scratch   detailed place    -0.180    -0.240    -0.410     7,753     n/a    not kept     floorplan_trial.rst
T1g     scratch   global route      n/a       n/a       n/a        stopped   n/a    not kept     floorplan_trial.rst
T1h     scratch   global route      n/a       n/a       n/a        stopped   n/a    not kept     floorplan_trial.rst
CT1     scratch   clock tree        +0.239    0         +0.037     n/a       n/a    not kept     clock_tree_compact.rst
CT2     scratch   clock tree        +0.838    0         +0.042     n/a       n/a    not kept     clock_tree_compact.rst
CT3     scratch   clock tree        +0.160    0         +0.046     n/a       n/a    not kept     clock_tree_compact.rst
CT4     scratch   clock tree        +0.254    0         +0.029     n/a       n/a    not kept     clock_tree_compact.rst
CT5     scratch   clock tree        +0.769    0         +0.044     n/a       n/a    not kept     clock_tree_compact.rst
CT6     scratch   clock tree        +0.763    0         +0.014     n/a       n/a    not kept     clock_tree_compact.rst
CT7     scratch   clock tree        +0.125    0         +0.045     n/a       n/a    not kept     clock_tree_compact.rst
T2a     scratch   global route      -0.141    -0.141    -0.360     stopped   n/a    not kept     floorplan_trial.rst
T2b     scratch   detailed place    -5.454    -110.670  -0.420     not read  n/a    not kept     floorplan_trial.rst
T2c     scratch   detailed place    +0.075    0         -0.420     not run   n/a    not kept     floorplan_trial.rst
T2d     scratch   global place      n/a       n/a       n/a        n/a       n/a    not kept     floorplan_trial.rst
C6      d9d0611   sign-off          +0.537    0         +0.091     n/a       0      648,657      release_1_2.rst
C7      c9584f8   partial sign-off  not kept  not kept  not kept   n/a       n/a    not kept     release_1_2.rst
C8      24bb2ba   sign-off          +0.540    0         +0.091     n/a       0      648,770      release_1_2.rst
RL3     d032794   sign-off          +0.540    0         +0.091     n/a       0      648,770      release_1_2.rst
BL2     2ea71dd   sign-off          +0.540    0         +0.091     n/a       0      648,770      release_1_2.rst
======  ========  ================  ========  ========  =========  ========  =====  ===========  =========================

S1, S3, B1, B2, G1, D1, G2, F1b, G4 and X1 ran from scratch copies of the
scripts, so they have no commit; G4 is the clock tree later committed in
``bff3020`` (run K4 of ``runs/closure.rst``) taken to global route, and X1
the ECO and finishing scripts of ``9305db0`` on run F1's routed database. E2
ran the script of its commit by hand, with ``signoff --only`` on nine
checks, X1 with five, and P1 is ``signoff --only power,ir`` on E2's final
database. RL1 is the release run of release 1.0: ``make signoff`` without
``--record`` in a fresh checkout, then ``signoff --release`` on its build.
BL1 rebuilt release 1.0 in the same way at a later commit with the same
flow, and failed only the sign-off's record check. C2 is the first
recording run of release 1.1's flow. K5 to K17 are scratch
runs of the clock-tree stage and G5 to G10 of global route, all on run
RL1's placed database, which every build repeats, and E1 and E2a to E2d
run the ECO and finishing stages on run C2's routed database. C4 was stopped
in detailed routing. C3 and C5 are recording runs like C2; C3 failed the own
views check, and C5's record is ``runs/signoff.csv``. RL2 is the release
run of release 1.1, made like RL1 at the commit that holds C5's record; it
repeats C5's products. T1 and T1b are the floorplan trial of the compact
derivative, ``make grt`` of each configuration at one commit; T1a and T1c
to T1e try the derivative's placement from scratch copies of the scripts,
and CT1 to CT5 its clock tree on T1a's placed database, CT6 on T1b's and CT7 on T1h's. The derivative's
global routes ended with overflow, so their slacks were not reported; T1e's
was stopped, as were T1g's and T1h's, T1d's detailed placement and T1f's
tree stage failed, and the
overflow of T1c and T1f is the estimate at detailed placement. T2a to T2d
try the derivative's placement again on the RTL of release 1.2, from
scratch copies of the scripts; their WNS and hold are the placed figures
with ideal clocks, T2a's global route was stopped unconverged, and T2d's
global placement failed. C6, C7 and C8 are the recording runs of
release 1.2's flow: C6 failed the sign-off's clocks check and C7 its
antenna check (C7 was stopped once 28 checks had reported, and its slacks
and area were not kept), and C8's record is ``runs/signoff.csv``. RL3 is the release run of
release 1.2 at the commit that holds that record; its flow stages were
built at ``24bb2ba``, whose flow inputs are the same, and it repeats C8's
products. BL2 rebuilt release 1.2 from an empty build folder at a later
commit with the same flow and passed. Hold at the clock tree stage is before the
routed repair.
From B1 on, WNS and hold are after the clock tree
with estimated parasitics, and B1's and B2's hold is the routed figure
before hold repair. At global route (G) they come from the router's
estimate,  after     detailed route    (D) from the flow's extraction, and in the
sign-off rows (F) from ``signoff`` itself: WNS is its worst setup slack and
hold its worst hold slack over both modes and all its corners, and area its
standard-cell area. The hold column is the worse of the slow and fast
corners. The DRC column counts the router's markers and is filled from
detailed routing on; the sign-off rows give the drc check's violations.
