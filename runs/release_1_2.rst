.. ==========================================================================
.. release_1_2.rst : the pixel-port mend and the runs of release 1.2
.. ==========================================================================

==================================
Chert-ROI release 1.2 runs
==================================

Release 1.2 is release 1.1 with the pixel port's rule that ``pix_ready``
falls behind the last beat of every image with the drain flag, however the
image ends (specification, sections 3.5 and 20). The runs below show the
fault, the mend and the whole runs that laid the block out again with 1.1's
flow. Run C8 (section 5) is the recording run. Release 1.2 is commit
``d032794``, the commit that holds C8's record, made by the release run
RL3 (section 6).

1 The fault
===========

The bench's ``test=frames`` sends a one-beat window and a last line cut
short by ``pix_eol``, each drained and followed at once by a one-beat image
with 0 to 2 idle cycles before it. On the RTL of release 1.1 (commit
``a86e568``, the bench copied in from the specification's lock) the run
failed at both ``LANES`` values, and the other nine runs passed::

    LANES = 4: MISMATCH image 14: first result 77 cycles after the last beat, limit 20
               MISMATCH image 14: last result 140 cycles after the last beat, limit 84
               (images 14 and 16; 4 mismatches)
    LANES = 2: first result 79 and last result 142 cycles after the last beat
               (images 16 and 20 among them; 6 mismatches)

The second image's beat was accepted in the cycle after the first image's
last beat and waited in the input buffer through the first image's 64 drain
tokens. The window stage closed the port only where its counters foresaw
the image's last beat by the window's width, and only while the image ran,
so neither a one-beat window (its only beat is taken while the image is
armed) nor an early ``pix_eol`` in the last line closed it.

2 The mend
==========

Commit ``d9d0611`` changes the input buffer and the window stage alone. The
input buffer hands the window stage the flags of the first beat whose place
the counters have not taken (the beat on the port while ``pix_ready`` is
high, otherwise the one buffered beat that stays after this cycle's pop),
and the window stage places that beat: at the counters' next place in the
running image, or, with ``pix_sof``, as beat 0 of the image armed next (the
current one, the queued one or the one being armed). Where the beat ends an
image with the drain flag, by ``pix_eol`` or by the width, the ``pix_ready``
flop loads 0. The earlier foresight by the counters stays.

After the mend all ten bench runs pass at both ``LANES`` values, and the
figures of the workload run are unchanged: image 1,024 cycles, frames 1,088
apart, first and last results 13 and 76 cycles after the last beat (2,046,
2,112, 15 and 78 at ``LANES`` = 2).

``make check-image-ends`` widens the test to a sweep (specification,
section 17.2): 504 drained images of 1 to 6 beats by 1 to 3 lines, cut by
``pix_eol`` at each beat of the last line, followed by a one-beat image 0
or 1 cycles later, armed first or queued behind an image without drain. It
passes on the mended RTL with no mismatch at either ``LANES`` value and
fails on the RTL before the mend (``checks/faults/image_tail_foreseen_only.patch``)
with 40 mismatches at each, all of them the latency limits; ``make
check-image-ends-fault`` passes only when it fails there that way. CI runs
both.

The flat synthesised netlist grows from 40,566 to 40,603 cells (38,375
without buffers and ties, against 38,347; ``1_synth_cells.rpt``), with the
input buffer at 256 cells and the window stage at 968 before flattening. ``pix_valid``, ``pix_sof`` and ``pix_eol`` now
reach the ``pix_ready`` flop's D input; the placed slack of the input-port
class is +1.279 ns against the 3.8 ns input budget (run C6).

3 Run C6: first recording run
=============================

Run C6 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``d9d0611`` with an empty build folder (flow 73 min, sign-off and own
checks 43 min, four threads a stage; a second clone built the same commit
beside it and gave the same final DEF, netlist, GDS and SPEF files but for
their dates, and the same views). The flow repeated 1.1's stages on the new netlist: the tree
stage read a ``clk`` mean of 3.626 / 1.744 ns (slow / fast) with a skew of
0.483 ns and the macros 0.273 to 0.350 ns early (RL2: 3.640 / 1.718 ns,
0.447 ns), global route ended with no overflow at +0.374 ns setup and
+0.083 ns fast hold (RL2: +0.287 and +0.064 ns), detailed routing with no
violation, and the ECO found fast hold at -0.023 ns and the ``clk``
registers 0.573 ns apart, changed 167 cells and routed 369 nets again.

The sign-off FAILED on one check, ``clocks``::

    fail slew/func/typ_1p20V_25C: 179.07 ps (at most 150),
         input_buffer.entries[1].value[64]$_DFF_P_/CLK; 2 of 3411 pins over
    SIGNOFF FAIL chert_roi (not signed off): 28 passed; failed: clocks;
         not applicable: lock, frozen, rebuilt, levels, record

Every other check passed, among them slack (setup +0.537 ns, func, slow;
hold +0.091 ns, fast), drc, lvs, ir (0.107%), power (98.99 mW) and faults
(12 of 12), and every own check passed (views 33 of 33, idle power 5.0%
unarmed and armed). The lock check was not applicable because the clone
stood where the specification's lock could not be found; the later runs
stood where it could, and their lock check ran and passed.

The two pins over the limit, ``value[64]`` and ``value[65]`` of input
buffer entry 1, each hang alone on a lift net of the tree stage
(``clock_lift_net_14`` and ``clock_lift_net_12``). The lift stage puts its
buffer at the upper net's driver, here at (603, 692) um, and the register
stands at (1,493, 537) um, about 1,050 um of wire away. On C6's final
extraction the two pins read 0.251 and 0.222 ns at the slow corner, the
next register clock pins 0.197 ns and less; the sign-off's typical figure
is about 1.4 times below the slow one (179 ps against 251 ps). Two more
lift nets of about 1,050 um (``clock_lift_net_10`` and ``_11``) stayed under
the limit.

4 Flow fixes after runs C6 and C7
=================================

``bfe22cf``: the ECO stage finds register clock pins over 0.20 ns at the
slow corner on the routed extraction and gives each such net a
``sg13g2_buf_8`` halfway between its driver and the centre of those pins,
ahead of the clock balance, which then judges them behind it. On C6's
routed database it added the two repeaters (at 1,048 and 1,037 um, 614
um) and the balance made the same moves as before (2 delay buffers, 1
buffered lift, 5 pins moved). The stages up to global route are unchanged.

``c9584f8``: the second clone, pulled to ``bfe22cf`` for run C7, reran
the ECO and finishing stages and then stopped in the GDS stage, because
KLayout's DEF reader also reads every LEF in the DEF's folder, and after
``make views`` that folder holds the block's own abstract (a second MACRO
``chert_roi``). A build from an empty folder streams before the views exist
and never met it. The stream now reads only the LEFs that its technology
file lists.

Run C7 was ``make signoff SIGNOFF_FLAGS=--record`` in the second clone,
pulled to ``c9584f8``: it reran the ECO (2 repeaters, 171 cells changed,
377 nets routed again), the finishing stages and the views. The clocks check
then passed (16 of 16 items), but the sign-off FAILED its antenna check::

    fail nets: 1 nets break an antenna rule: net13027 on Metal4 at
         banks[1].accumulator._868_/A1 (ratio 207.90, at most 200.00)

The ECO's three rounds of antenna repair had each cleared what the flow's
check found (6 nets, then 1, then 1; 10, 1 and 4 diodes), but the third
round's detailed route broke the rule on that net again, and the stage went
on without checking. The flow's own check on C7's final database finds the
same net. C7 was stopped once 28 checks had reported (25 passed, antenna
failed, frozen and rebuilt not applicable), before lvs, drc, levels, goals,
faults and record had ended.

``24bb2ba``: the ECO repairs and routes again until a check finds no
violation, five rounds at most, and stops with an error if one is left.

5 Run C8: recording run
=======================

Run C8 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``24bb2ba`` with an empty build folder, standing where the specification's
lock is found (flow 1 h 29 min, of which the ECO took 43 min; sign-off
40 min; own checks 8 min; four threads a stage). A second fresh clone of
``24bb2ba`` built the flow and the views beside it (the build of run RL3,
section 6) and gave the same final DEF, netlist, GDS and SPEF files but
for their dates, and the same views, the latency reports, the scan
stitching report and the layout picture byte for byte.

The flow repeated C6's stages up to the ECO, which found the same two
clock pins over 0.20 ns at the slow corner (0.251 and 0.222 ns) and gave
their lift nets a repeater each, made the same clock balance (2 delay
buffers, 1 buffered lift, 5 pins moved), changed 171 cells and routed 377
nets again. Its antenna check found 6, 1, 1 and 1 violating nets before
the first four rounds of repair and none at the fifth check, so the stage
ended clean after four rounds.

The sign-off PASSED::

    SIGNOFF PASS chert_roi: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check is not applicable in a recording run, which writes the
record (``runs/signoff.csv``, copied to ``runs/signoff_c8.csv``); the
excerpt of its log is ``runs/signoff_c8.txt``. Every own check passed:
four-state after reset, gated flops 95.81% (3,268 of 3,411), the floorplan
check (37 items), no TopMetal2 shape, scan chains and scan shift (eight
chains return their patterns), idle power 5.0% unarmed and armed, the
image-end sweep (no mismatch at either ``LANES`` value) and the views
check (33 of 33). Its figures against release 1.1's (run RL2):

==============================================  ====================  ====================
figure                                          1.1 (RL2)             1.2 (C8)
==============================================  ====================  ====================
setup slack, func, slow                         +0.525 ns             +0.540 ns
hold slack, slow / fast                         +0.259 / +0.084 ns    +0.279 / +0.091 ns
clock slew at register pins, typical            119.3 ps              135.6 ps
port-register clock skew, slow                  0.277 ns              0.227 ns
``clk`` register latency, slow: min/mean/max    3.353/3.513/3.790 ns  3.232/3.385/3.617 ns
``clk`` register latency, fast: min/mean/max    1.391/1.474/1.605 ns  1.353/1.424/1.527 ns
``reg_clk`` register latency, slow / fast       0.748 / 0.314 ns      0.774 / 0.322 ns
macro clock pins before the register mean,      0.13 to 0.41 ns       0.18 to 0.37 ns
slow
sign-off power over the full-load span          98.98 mW              99.01 mW
(macros / clock)                                (50.57 / 10.31 mW)    (50.58 / 10.14 mW)
standard-cell power at full load, typical       48.22 mW              48.23 mW
idle standard-cell power, unarmed / armed       2.51 / 2.51 mW        2.42 / 2.42 mW
static IR drop, VDD / VSS                       0.103% / 0.081%       0.113% / 0.096%
standard-cell area                              645,377 um2           648,770 um2
cells placed and final                          49,233                49,516
wire length                                     2,518,208 um          2,552,875 um
coverage, lines / branches                      99.5% / 97.6%         99.5% / 97.7%
mutants caught, all / control                   29 of 30 / 20 of 20   29 of 30 / 20 of 20
DRC (862 rules), LVS, antennas                  clean                 clean
==============================================  ====================  ====================

The latencies, the macro figures and the idle and full-load cell power
come from the views' latency reports and ``make power-figures`` on the
build of RL3, whose files are C8's; the rest from the sign-off. The
worst clock slew is now ``input_buffer.entries[0].value[65]`` (135.6 ps);
the two pins behind the new repeaters left the list of pins over 0.20 ns.
The ``clk`` insertion delay is 0.128 ns shorter than 1.1's and 0.069 ns
shorter than 1.0's at the slow corner, within the 0.1 ns of 1.0's that
section 20 of the specification asks for (the views check holds it). The
setup arcs of ``pix_sof``, ``pix_eol`` and ``pix_valid`` in the Liberty
models grew by up to 2.56, 2.28 and 1.67 ns at the slow corner against
1.0's, since those inputs now reach the ``pix_ready`` flop, and the
sign-off's input budget holds on them. The models' ``scan_en`` arcs
moved by up to 18.58 ns: the 1.0 model gave ``scan_en``, which the
models leave free, a setup constraint to ``clk`` of 20.48 ns at the slow
corner, longer than a ``clk`` period (1.1's was 0.42 ns shorter), and
1.2's is 1.90 ns, with a hold constraint of 2.32 ns. The cause of the
change was not traced; ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift`` by the block's own constraints, which the sign-off times. ``make
liberty-compare`` lists every arc (``runs/liberty_compare_rl3.txt``).

6 Run RL3: release run
======================

RL3 built the flow and the views with ``make gds views`` in a fresh clone
of ``24bb2ba`` with an empty build folder, beside run C8 (flow 1 h 29 min,
four threads a stage). Its final DEF, netlist, GDS and SPEF files are C8's
but for their dates, and its views C8's byte for byte (section 5). The
clone was then brought to ``d032794``, whose commits after ``24bb2ba``
change run records and documents only, and ``make signoff`` ran there
without ``--record``: every flow stage was up to date (its input hash
equal to its stamp), and the sign-off and the own checks ran on the
build. Beside it, ``signoff run signoff/chert_roi.toml --release --out
build/signoff_release`` judged the same build. Both gave SIGNOFF PASS::

    make signoff:  SIGNOFF PASS chert_roi: 31 passed; not applicable: frozen, rebuilt, levels
    --release:     SIGNOFF PASS chert_roi: 31 passed; not applicable: frozen, rebuilt, levels

The record check passed 27 of 27 items against C8's record, and of the
sign-off's 118 figures only the RTL simulation's run time differs from
C8's. Every own check passed, the image-end sweep (no mismatch at either
``LANES`` value) and the views check (33 of 33) among them. The release
run's drc check ran 590 rules of the kit's deck, leaving out the kit's
extra rules, as it does for a release of over 10,000 cells; the sign-off
of ``make signoff`` beside it ran 862 rules on the same GDS and found no
violation. ``make signoff`` took 38 min after the flow (sign-off 35 min,
own checks 4 min) and the release run 15 min. The excerpt is
``runs/signoff_rl3.txt``, and the release checksums are in the integration
notes, section 12.

7 Run BL2: rebuild from an empty folder
=======================================

RL3's flow stages were built at ``24bb2ba``. To show that the release
rebuilds from an empty folder at a commit that holds the record, run BL2
was ``make signoff`` without ``--record`` in a fresh clone of ``2ea71dd``
(``d032794`` with the run records and documents of the release added) with
an empty build folder, and every stage ran (flow 1 h 26 min, sign-off
43 min, own checks 7 min). It gave::

    SIGNOFF PASS chert_roi: 31 passed; not applicable: frozen, rebuilt, levels

with the record check 27 of 27 against C8's record, and every own check
passed (views 33 of 33, image-end sweep without a mismatch). Its final DEF
and netlist are RL3's and C8's, its GDS and SPEF files theirs but for their
dates (``make release-sums``), and its views, latency reports, scan
stitching report and layout picture are byte-identical to RL3's. Of the
sign-off's 118 figures only the RTL simulation's run time differs from C8's. A build of ``d032794`` itself from
an empty folder was not run.

