.. ==========================================================================
.. specification.rst : Chert-ROI function, architecture and floorplan
.. ==========================================================================

=======================
Chert-ROI specification
=======================

1 Design
========

Chert-ROI is the region-of-interest readout engine of a neutral-atom array
controller. It receives the camera's region of interest, up to 64 x 64
pixels, as a valid/ready stream of four 16-bit pixels per beat. Each pixel
is corrected for offset and gain and is added, with a signed weight, into the
32-bit sums of the atom sites whose 8 x 8-pixel footprints cover it. After the
last beat of an image the block sends the 256 sums of the 16 x 16 site array,
four per result. Thresholding is done downstream, and one engine serves one
camera.

The block is one flat design in IHP SG13G2, closed at 106 MHz. It contains
eight SRAM macros (four pixel tables and four accumulators) and 40,566
standard cells at synthesis (run R1), which grow to 49,163 in the final
layout of run F2. The plan estimated about 31,000 cells. The measured sizes
after each stage are given in section 15. Its ports, its register map and
the outcome of requests that meet are given in the interface specification.

The names below are fixed for the RTL, the constraints, the flow and the
sign-off configuration.

=====================  ========================================================
item                   name
=====================  ========================================================
top module and level   ``chert_roi``
timing modes           ``func`` (functional), ``shift`` (scan shift)
clocks                 ``clk`` (core), ``reg_clk`` (register port)
resets                 ``rst_n`` (core), ``reg_rst_n`` (register port), both
                       active low, asserted asynchronously, released through
                       synchronisers
sizing parameter       ``LANES`` in ``chert_roi_pkg``, set to 4 (section 15)
=====================  ========================================================

A beat takes 4 / ``LANES`` cycles, and this must be a whole number, so
``LANES`` is 4 or 2.

2 Function
==========

2.1 Correction
--------------

Each raw pixel is corrected with the offset and gain of its table word as

``corr = sat16( floor( ((raw - offset) x gain + 512) / 1024 ) )``

The difference of the unsigned 16-bit pixel and the unsigned 12-bit offset is
a signed 17-bit value. The gain is unsigned Q2.10 and is zero-extended to 13
bits before the multiply, and gains of 0x800 and above therefore stay
positive. The product lies between -4,095 x 4,095 and 65,535 x 4,095 and fits
in 29 signed bits. Adding 512 before the floor shift rounds the quotient half
up, and ``sat16`` clamps it to -32,768 to 32,767.

2.2 Sites, banks and groups
---------------------------

Site (i, j), with column i and row j from 0 to 15, covers pixel columns 4i
to 4i + 7 and rows 4j to 4j + 7. Its bank is 2 (j mod 2) + (i mod 2) and its
group is (j div 2) x 8 + (i div 2). Each group therefore holds one site of
each bank, and the 256 sites form 64 groups. Because the footprints overlap
on a 4-pixel pitch, a beat lies in one 4 x 4 cell, which is covered by at
most one site of each bank.

2.3 Weighted sums
-----------------

For each bank b whose covering site exists, a beat adds the four products
corr(p) x w\ :sub:`b`\ (p) to that site's sum, where w\ :sub:`b`\ (p) is the
signed 10-bit weight b of pixel p's table word. A product is at most
32,768 x 512 = 2\ :sup:`24` in magnitude and takes 26 signed bits, and the
sum of four takes 28. Site sums are 32-bit two's complement and wrap modulo
2\ :sup:`32`.

One image cannot overflow a sum. A site's footprint holds 64 pixels, and its
sum therefore lies within 64 x 2\ :sup:`24` = 2\ :sup:`30` of zero. A slot that
collects two or more exposures without a drain can wrap.

2.4 Throughput
--------------

At ``LANES`` = 4 one beat is accepted per cycle of an image, and the
1,024 beats of a 64 x 64 image take 1,024 cycles. The drain that follows
holds ``pix_ready`` low for 64 cycles, and back-to-back images therefore
start 1,088 cycles apart (10.26 us at 9.433 ns). At ``LANES`` = 2 the image
is accepted within 2,048 cycles, since the input buffer takes the first
beats of a stream in consecutive cycles, and the frame takes 2,112.

3 Pipeline
==========

3.1 Stages
----------

The engine is one in-order pipeline on ``clk`` that carries one token per
cycle. A token is a pixel beat (or half a beat at ``LANES`` = 2), a drain
token or a clear token. The stages at ``LANES`` = 4 are listed below. A beat
accepted on edge 0 is registered at the end of stage Pk on edge k, because
the window stage works on the head of the input buffer in the cycle after the
beat is accepted.

=======  =================  =====================================================
stage    unit               work
=======  =================  =====================================================
P0       input buffer       two-entry skid buffer, ``pix_ready`` from a flop
P1       window             row and beat counters, frame checks, table address,
                            site word and valid flag of each bank, drain and
                            clear tokens
P2       table read         one read of all four table macros, address register
                            beside each macro
P3       table capture      64-bit words registered at the macro data pins, with
                            no logic between
P4..P7   correction lanes   difference, multiply by the gain, add 512, shift by
                            10, saturate
P8       scatter array      16 products, each lane's corrected pixel times its
                            weight for each bank
P9       bank sums          four lane products of each bank summed to 28 bits,
                            port A read address presented, bypass compare
                            registered
P10      accumulate         read word arrives, new sum is the bypassed or read
                            word plus the bank sum, modulo 2\ :sup:`32`
P11      write back         new sum, registered at the end of P10, written
                            through port B on the edge that ends P11
P12      output buffer      two-entry result buffer, ``res_valid`` from a flop
=======  =================  =====================================================

Stage boundaries may move in the RTL, but a beat accepted on edge 0 must be
written to its accumulator words by edge 16. With the stages above it is
written on edge 11.

3.2 Result latency
------------------

The first drain token is registered in P1 one edge behind the last beat of
an image. With the last beat written on edge L, that token loads the output
buffer on edge L + 1, and with ``res_ready`` high its result is taken on
edge L + 2. The other 63 results follow one per cycle, and the last is taken
on edge L + 65. The stages of section 3.1 give L = 11. The counts and their
limits are listed below.

=====================================  ==========  ==========  ==========
figure (edges after the last beat)     at L = 11   at L = 16   limit
=====================================  ==========  ==========  ==========
first result handshake                 13          18          20
last result handshake                  76          81          84
=====================================  ==========  ==========  ==========

The bound of 16 on L keeps both figures inside their limits with 2 and 3
cycles to spare. In run F2 the workload run measured 13 and 76 cycles
(section 17.1), as counted at L = 11.

3.3 Advance enable
------------------

A single advance enable holds or moves all stages, valid bits and macro
accesses in the same cycle. It is the output of one flop, whose D
input is true when at most one entry of the output buffer will be occupied
after the current edge. Its buffer tree therefore has a whole cycle to reach
the enables of the stage clock gates and the 12 macro port enables (one port
on each table macro and two on each accumulator macro). The second buffer
entry absorbs the result that is still moving when the enable falls.

Valid bits are clocked by the advance enable alone. Each stage's data
registers sit behind an enable-driven clock gate whose enable is the advance
enable and the valid bit of the token being loaded. The pipeline keeps moving
with bubbles when no beat arrives, and the last beats of an image do not
wait for the next image. ``pix_valid`` acts only on the input buffer.

3.4 Bypass and write history
----------------------------

Port A of each accumulator macro reads and port B writes. In its add cycle
(P10) a token can depend on two earlier tokens whose sums are not yet in the
macro:

* the token one cycle ahead, whose new sum is in P11 and not yet written,
* the token two cycles ahead, which is written on the same edge that samples
  this token's read address.

Each bank keeps a write-history register that holds the word, address and
valid bit of the last port B write for one more cycle. The bypass takes the
P11 sum first, then the write-history word, then the macro word. On a match
the port A read is not issued at all, because the macro's datasheet gives no
behaviour for a read that meets a write on the same word. Note that the kit's
simulation model returns the old word in that case, and a missing bypass
therefore shows up as a wrong sum in simulation.

A 64-beat-wide window exercises only distance 1. Windows one and two beats
wide, odd origins, gaps in ``pix_valid`` and ``LANES`` = 2 exercise
distance 2.

3.5 Drain and clear
-------------------

When an image with the drain flag ends, the window stage holds ``pix_ready``
low and issues 64 drain tokens, one per group in ascending order. The port
closes at the edge after the image's last beat is accepted. The input buffer
passes the window stage the flags of the first beat whose place the counters
have not yet taken, which is the beat on the port while ``pix_ready`` is high
and otherwise the one buffered beat that stays. The window stage places that
beat at the counters' next place in the running image, or, with ``pix_sof``,
as beat 0 of the image armed next (the current, the queued or the one being
armed). Where the beat ends an image with the drain flag, by ``pix_eol`` or
by the window's width, the ``pix_ready`` flop loads 0. An image end that the
counters foresee also closes the port a cycle ahead of a beat that has not
arrived yet. A drain
token follows the last beat through the same stages and bypass. It reads the
four banks' words of its group, sends them to the output buffer as one result,
and writes zeros behind them, which leaves the slot clear for its next image.
The bypass value that a drain token leaves in P11 and in the write history is
the zero it writes, not the sum it sends.

The next image's beats wait behind the drain tokens. Both accumulator ports
are busy on each beat of an image, and the 84-cycle limit on the last result
leaves no room to spread the drain over the next image.

After ``rst_n`` is released the window stage issues 256 clear tokens, one per
word address, which write zeros to all four accumulator macros. Because the
macros power up with unknown content, ``pix_ready`` stays low and
STATUS.CLEARING stays set for these 256 cycles (2.41 us).

3.6 Two lanes
-------------

At ``LANES`` = 2 the correction lanes and the scatter array are halved, and a
beat becomes two tokens on consecutive cycles. Both tokens update the same
site words, which makes the distance-1 bypass the normal case. The table
macros are still read once per beat. Drain tokens still issue one per cycle.
The first drain token now trails the second token of the last beat. When
beats arrive at the full rate, the last beat also waits one cycle in the
input buffer while the beat ahead of it issues its second token, and it is
registered in P1 on edge 2. Both result latencies of section 3.2 therefore
grow by up to two cycles, to 15 and 78, which stay within the same limits.

4 Memories and word formats
===========================

Each macro sits behind a wrapper module. The wrapper ties the BIST ports
inactive and the ``A_DLY`` and ``B_DLY`` pins to 1, as the datasheet
requires. It also forces the memory enables low while ``scan_en`` is high,
because shifting flops would otherwise issue random writes, and the two-port
macro has no conflict handling. The macros are listed below.

=============  ======================================  ================  =====
memory         kit cell                                size (um)         count
=============  ======================================  ================  =====
pixel table    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    784.48 x 336.46   4
accumulator    ``RM_IHPSG13_2P_256x32_c2_bm_bist``     702.83 x 136.97   4
=============  ======================================  ================  =====

Table p serves pixel p of each beat. Its word address is r x 16 + bx for the
beat at frame row r and beat column bx, which uses all 1,024 words for a
64 x 64 frame. The fields of a table word are listed below.

=======  =========  ==========================================
bits     field      format
=======  =========  ==========================================
11:0     offset     unsigned 12-bit
23:12    gain       unsigned Q2.10
33:24    weight 0   signed 10-bit, site of bank 0
43:34    weight 1   signed 10-bit, site of bank 1
53:44    weight 2   signed 10-bit, site of bank 2
63:54    weight 3   signed 10-bit, site of bank 3
=======  =========  ==========================================

Accumulator b holds the sums of bank b. Its word address is
slot x 64 + group, and the four slots of 64 groups fill all 256 words. A word
is a 32-bit two's complement sum.

5 Site and bank addressing
==========================

The window stage turns each beat into one table address and four
accumulator words. A beat at frame beat column bx and row r lies in cell
cx = bx, cy = r div 4. The covering site of bank b is the one among columns
cx - 1 and cx whose parity is b mod 2, and among rows cy - 1 and cy whose
parity is b div 2. The mapping is listed below.

=========================  ==================================================
quantity                   value for bank b
=========================  ==================================================
site column                i\ :sub:`b` = cx - ((cx - (b mod 2)) mod 2)
site row                   j\ :sub:`b` = cy - ((cy - (b div 2)) mod 2)
site exists                i\ :sub:`b` >= 0 and j\ :sub:`b` >= 0
accumulator word           slot x 64 + (j\ :sub:`b` div 2) x 8 +
                           (i\ :sub:`b` div 2)
=========================  ==================================================

Beats in cell column 0 or cell row 0 therefore update fewer than four sites.
A bank whose site does not exist is left untouched, and its valid flag is
clear for that token.

6 Register map
==============

The register port addresses 32-bit words with a 15-bit address. The tables
take 4 x 1,024 x 2 = 8,192 words from 0x0000, because each 64-bit word is
written one half at a time with the macro's bit mask. The accumulators take
4 x 256 = 1,024 words from 0x2000. The control registers (WIN_X, WIN_Y, ARM,
ABORT, STATUS, ERROR and CONFIG) start at 0x4000. All eight macros can be
reached through the port for a march test. The map and its field
layout are given in the interface specification, section 4.2.

The port hands one access at a time to the core. A request passes two
``clk`` synchroniser flops, the core performs the access in about four
cycles, and the acknowledge passes two ``reg_clk`` synchroniser flops and
the output flop. The answer is therefore expected about nine ``reg_clk``
cycles after the request, against the limit of 32 in the interface
specification, section 4.1.

7 Arming, abort and slots
=========================

An image is armed by an ARM write with a slot and a drain flag. The write
copies the slot, the flag and the current window into the arm. Later window
writes therefore affect only later arms. One further arm can be queued while an
image is armed, running or draining. The control states are listed below.

===========  ==============================  ===================================
state        entered                         left
===========  ==============================  ===================================
CLEARING     on release of ``rst_n``         after 256 clear tokens
IDLE         when nothing is armed,          on an ARM write
             running or draining and the
             pipeline and output buffer are
             empty
ARMED        on an ARM write, or from the    on the first accepted beat with
             queue                           ``pix_sof``, or on an ABORT
RUNNING      on that beat                    after the last beat of line
                                             HEIGHT - 1, or on an ABORT
DRAINING     when an image with the drain    after 64 drain tokens
             flag ends, or on an ABORT of a
             running image
===========  ==============================  ===================================

A queued arm becomes the armed image in the cycle after the current image
ends, or after its drain has been issued. An image armed without the drain
flag leaves its sums in its slot. Several exposures can thus be summed and
sent by a later image armed to the same slot with the flag. An ABORT of a
running image drains its slot whatever its flag. The remaining outcomes of
ARM and ABORT are given in the interface specification, section 4.3.

Beats that arrive while no image is running are accepted and discarded by
the input buffer's control, which is not gated.

8 Frame errors
==============

The window stage checks each beat of a running image against the frame
rules of the interface specification, section 2.2. A line that ends on
``pix_eol`` before beat WIDTH - 1, or reaches beat WIDTH - 1 without
``pix_eol``, sets EOL_ERR and ends there. A ``pix_sof`` inside an image sets
SOF_ERR and restarts the counters at beat 0 of line 0, and the sums already
added stay in the slot. Both flags are sticky until written with a one.
Because a line never holds more than WIDTH beats, no beat can reach a site
outside the window or a word of another slot.

A window write with X0 + WIDTH above 16, Y0 + HEIGHT above 64, or a size of
0 is refused with ``reg_err``, and the register keeps its value.

9 Resets
========

Each reset acts on its own domain alone, and no port accepts a transfer
while the logic behind it is in reset. The effect and minimum length of each
reset are listed below.

=============  ===============  ==============================================================
reset          minimum length   effect
=============  ===============  ==============================================================
``rst_n``      60 ns, three     ``pix_ready`` and ``res_valid`` are low, and register requests
               ``reg_clk``      are answered with ``reg_err``. After release the control
               periods          registers and the result buffer are at their reset values,
                                the 256-cycle clear runs and the table contents are undefined.
``reg_rst_n``  60 ns, three     ``reg_ack`` and ``reg_err`` are low, and a transfer in progress
               ``reg_clk``      is abandoned without an answer.
               periods
=============  ===============  ==============================================================

The payload flops in ``reg_clk`` and the response flops in the core have no
reset, so a reset on one side never changes a word that the other side may
be sampling. The request synchroniser in the core and the acknowledge
synchroniser in ``reg_clk`` reset to the busy level. After its reset each
side therefore waits until it sees the other side's level low before it
starts or completes a transfer, and no stale answer can complete a later
request.

While ``rst_n`` is low, the ``reg_err`` answer comes from a core-reset flag
in the ``reg_clk`` domain. The flag is set asynchronously by ``rst_n`` and
released only after the core has left reset, and it reaches the port logic
through two further flops (section 16). The minimum length gives the flag
two ``reg_clk`` edges to pass those flops with one edge to spare, and it
spans at least six ``clk`` edges. The two resets may be asserted and
released in any order.

10 Clocks and modes
===================

10.1 Clocks
-----------

The two clocks are asynchronous. Their constraints are listed below.

=============  =======  ==========  ===========  ===========
clock          mode     period      setup unc.   hold unc.
=============  =======  ==========  ===========  ===========
``clk``        func     9.433 ns    280 ps       50 ps
``reg_clk``    func     20 ns       600 ps       50 ps
both           shift    40 ns       600 ps       50 ps
=============  =======  ==========  ===========  ===========

Setup is closed at the slow corner and hold at the slow and fast corners,
with 5% early and late derates on cells and nets at both corners. The kit
characterises the standard cells and the SRAM macros at different fast
temperatures, and each corner uses the libraries listed below.

======  ==========================  ==========================
corner  standard cells              SRAM macros
======  ==========================  ==========================
slow    ``slow_1p08V_125C``         ``slow_1p08V_125C``
fast    ``fast_1p32V_m40C``         ``fast_1p32V_m55C``
======  ==========================  ==========================

10.2 Modes
----------

In ``func`` both ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In ``shift`` both are held at 1, both clocks run at 25 MHz from
the tester, all clock gates are transparent and all memory enables are held
low. No capture mode is timed. The capture paths are the functional paths,
which ``func`` times at 106 MHz, apart from the raw reset ports that bypass
the reset synchronisers in test mode.

10.3 Port budgets
-----------------

Port budgets count from the mean clock arrival at the registers. Inputs are
driven by ``sg13g2_buf_2`` and clocks and resets by ``sg13g2_buf_4``. The
budgets in ``func`` are listed below.

===================  ===========  ==========  ==========  ==========
interface            clock        input       output      load
===================  ===========  ==========  ==========  ==========
pixel input          ``clk``      3.8 ns      3.8 ns      10 fF
result output        ``clk``      4.7 ns      4.7 ns      30 fF
register port        ``reg_clk``  9.0 ns      9.0 ns      10 fF
===================  ===========  ==========  ==========  ==========

The result outputs drive 30 fF because the discriminator lies across the die.
The same budgets, drivers and loads apply to these ports in ``shift``.
All outputs come straight from flops, and all data inputs go straight into
flops apart from ``pix_sof`` and ``pix_eol``, which also reach the D input of
the ``pix_ready`` flop through a few gates (section 3.5). The two handshake
inputs are the other exception, because a valid/ready port must act on them
in the cycle they arrive. ``pix_valid`` drives the load enable of the input
buffer, whose first entry is the boundary register, and the D input of the
``pix_ready`` flop, and ``res_ready`` drives the pop of the output buffer
and the D input of the advance-enable flop. Neither reaches the advance
enable net itself.

The test ports (``scan_in``, ``scan_out``) are timed in ``shift`` against the
clock of their chain with 10 ns input and output delays. In ``func`` they
keep 3.8 ns delays against the same clock, only so that no endpoint is left
unconstrained. Bits 0 to 6 are timed against ``clk`` and bit 7 against
``reg_clk``.

10.4 Crossings
--------------

The register port crosses to the core by a four-phase request and
acknowledge handshake. The crossings are listed below.

====================  =======================  =============================================
signal                direction                scheme
====================  =======================  =============================================
request level         ``reg_clk`` to ``clk``   two-flop synchroniser, reset to busy
payload               ``reg_clk`` to ``clk``   ``reg_we``, ``reg_addr`` and ``reg_wdata``
                                               held in ``reg_clk`` flops, sampled only
                                               after the synchronised request rises
acknowledge level     ``clk`` to ``reg_clk``   two-flop synchroniser, reset to busy
response              ``clk`` to ``reg_clk``   read data and error held in core flops,
                                               sampled only after the synchronised
                                               acknowledge rises
core-reset flag       ``rst_n`` to             set asynchronously, two further flops reset
                      ``reg_clk``              only by ``reg_rst_n``
raw resets            port to its clock        asynchronous assertion, release through two
                                               flops, bypassed in test mode
====================  =======================  =============================================

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 9.4 ns,
with ``set_false_path -hold``. The bound is shorter than one ``clk`` period,
and a payload word therefore settles before the first edge on which the core
can sample it, even when its request is caught by the first synchroniser flop
at once. No clock group or full false path is used.

11 Clock gating
===============

Clock gates are explicit instances of a wrapper around ``sg13g2_slgcp_1``,
whose test enable is driven by ``scan_en``. Three root gates sit near the
clock root, and the enable-driven gates of the stages sit below them. The
root gates are listed below.

=============  ==================================  ======================================
root gate      clocks                              enabled while
=============  ==================================  ======================================
pixel          P1 to P8 and the table macros       an image runs, drain or clear tokens
                                                   are issued, any token is valid in P1
                                                   to P8, or a register access is
                                                   pending
accumulate     P9 to P12 and the accumulator       an image runs or drains, the clear
               macros                              runs, any token is valid from P1 to
                                                   P12 or in the output buffer, or a
                                                   register access is pending
register       the register-access registers       a register access is pending
=============  ==================================  ======================================

An image counts as running from its first ``pix_sof``, not from its arm, so
the pixel path stays off while an armed image waits for its start. Because
each enable is a registered OR, it is raised one cycle before the first
token that needs the clock, from the input buffer control and the control
state, which are not gated. A register access counts as pending from the
synchronised request until the acknowledge.

Only the control state, the input buffer control, the synchronisers and the
reset logic stay ungated. In the final netlist of run F2 they hold 143 of
3,411 flops, which leaves 3,268 (95.81%) behind a clock gate against the
limit of 90%. The netlist contains 63 clock gates, the three root gates
included. With the root gates off, the idle standard-cell power of run F2
is 5.4% of full load, both unarmed and armed, against the limit of 15%.

12 Scan
=======

Scan flops replace the functional flops at the floorplan stage, and eight
chains are stitched by location after global placement. Each chain stays in one
clock domain, so no lock-up latch is needed. Seven chains are on ``clk``
and one is on ``reg_clk``, and no chain ends on the first flop of a
synchroniser. The chains of run F2 are listed below.

=======  ===========  ======
chain    clock        flops
=======  ===========  ======
0 to 5   ``clk``      474
6        ``clk``      475
7        ``reg_clk``  92
=======  ===========  ======

The 3,411 scan flops split into 3,319 on ``clk`` and 92 on ``reg_clk``. One
load of the longest chain takes 475 cycles, 19.0 us at 40 ns.

In test mode each reset synchroniser is bypassed by its raw reset port, and
the tester controls the resets directly.

13 Floorplan and power grid
===========================

13.1 Outline
------------

The outline of this section is the requirements' outline, which releases
1.0 and 1.1 use. The compact derivative keeps its width and has an outline
of its own, derived in section 19.

The starting utilization is 53%, taken as OpenROAD's ``initialize_floorplan``
defines it, the standard-cell area plus the macro area over the core area.
The outline is a rectangle of about 1.6:1 with data flowing west to east.
The plan derived it from an estimated cell area. At RTL freeze it was
derived again from the measured cell area of the netlist at the floorplan,
after the synthesis buffers are removed and the tie cells are split, and it
is now fixed. Both derivations are listed below. The measured area comes
from run F2.

====================================  ===============  ======================  ==========================================
quantity                              plan (estimate)  frozen                  derivation
====================================  ===============  ======================  ==========================================
pixel table macro                     263,946 um2      263,946 um2             784.48 x 336.46 um
accumulator macro                     96,267 um2       96,267 um2              702.83 x 136.97 um
macro area                            1.441 mm2        1.441 mm2               4 tables and 4 accumulators
standard-cell area                    0.50 mm2         0.517 mm2               plan: 31,000 cells of about 16 um2,
                                                                               frozen: measured at the floorplan
core area needed                      3.66 mm2         3.694 mm2               (macro area + cell area) / 0.53
core width                            2,421 um         2,431.68 um             square root of (core area x 1.6), frozen
                                                                               up to whole 0.48 um sites
core height                           1,513 um         1,523.34 um             core width / 1.6, frozen up to whole
                                                                               3.78 um rows (403)
core area                             3.66 mm2         3.704 mm2               core width x core height
starting utilization                  53%              52.86%                  (macro area + cell area) / core area
die                                   not derived      2,450.88 x 1,546.02 um  core plus 9.60 um (20 sites) east and
                                                                               west and 11.34 um (3 rows) north and south
die area                              not derived      3,789,109 um2           die width x die height
macro row                             2,312 um         2,332 um                plan: 2 x 784.48 + 702.83 + 2 x 20,
                                                                               frozen: 2 x 784.48 + 702.83 + 40 + 20
spare width along the row             109 um           100 um                  core width - macro row
channel between the table rows        840 um           850 um                  core height - 2 x 336.46
accumulator column                    908 um           908 um                  4 x 136.97 + 2 x 160 + 40
space above and below the column      302 um each      308 um each             (core height - 908) / 2
====================================  ===============  ======================  ==========================================

The macro row is the tightest dimension. The frozen row keeps 40 um between
the two table macros of a row and a 20 um strip between the accumulator
column and the east core edge, which gives each accumulator channel an east
exit. The remaining 100 um lie between table macros 1 and 3 and the
column. A row of 2,332 um at 1.6:1 needs 3.40 mm2 of core, which 53% fills
with 1.441 mm2 of macros and 0.36 mm2 of cells, so the row fits any netlist
of 0.36 mm2 or more. The netlist synthesised at ``LANES`` = 2 (0.347 mm2)
would give a core about 2,323 um wide, 9 um short of this row.

The outline is fixed, and the die area is held to it by the sign-off goal
``die_area_um2``. A later netlist changes the starting utilization, not the
outline.

13.2 Macros and channels
------------------------

Each macro keeps a 20 um halo and none is rotated by 90 degrees. Their
placement is listed below.

=========================  =====================================  ======  =============
macro                      position                               orient  pins face
=========================  =====================================  ======  =============
tables 0 and 1             north edge, table 0 to the west        R0      south
tables 2 and 3             south edge, table 2 to the west        MX      north
accumulators 0 and 1       east edge, north pair of the column    R0, MX  the channel
accumulators 2 and 3       east edge, south pair of the column    R0, MX  the channel
=========================  =====================================  ======  =============

The channel between the table rows holds the input buffer and window logic
at the west pins, the correction lane of each table beside its macro's pin
row, and the scatter array at its east end. In each accumulator pair the
upper macro (R0) faces the lower one (MX) across a 160 um channel, which
holds the accumulate, bypass and drain logic of its two banks. Inside the
halos the channel is 120 um high, and the soft blockage at its west mouth
takes 20 um of its length, which leaves 120 x 683 um, about 82,000 um2. The
estimated 29,000 um2 of logic, loop registers, hold buffers and ties of two
banks fills about 35% of it. Soft blockages keep other logic out of the
channel mouths.

The output buffer halves sit north and south of the accumulator column,
beside the pair whose banks they carry. The register port logic sits in the
south-east corner below the column.

13.3 Pins
---------

Pins are placed by interface and edge. The sides are listed below.

==========================  ===============================================================
ports                       edge
==========================  ===============================================================
``pix_*``                   west, along the channel between the tables
``res_sum[63:0]``           east, north of the accumulator column
``res_sum[127:64]``         east, south of the accumulator column
other ``res_*``             east, beside the output buffer half that drives or reads them
``reg_*``                   south, east of table macro 3
``clk``, ``rst_n``          north
test ports                  north
==========================  ===============================================================

13.4 Power grid
---------------

The grid is made of the layers listed below. The TopMetal1 straps are the
block's supply pins.

==========  ===================================================================
layer       straps
==========  ===================================================================
Metal1      0.44 um rails along every row of standard cells
Metal5      horizontal, over each macro only, 5.0 um wide, ``VDD`` and ``VSS``
            5.0 um apart, one pair every 50 um
TopMetal1   vertical, over the whole core, 2.20 um wide at 75.60 um pitch
==========  ===================================================================

Each Metal1 rail reaches the TopMetal1 straps through a via stack, and no
Metal5 strap runs over the standard cells. Over a macro the Metal5 straps
connect down to its vertical Metal4 supply pins and up to TopMetal1. The
macro's supply pins lie in two bands, the ``VDD!`` band next to the pin row
(38.8 um high on the tables and 47.0 um on the accumulators) and the
``VDDARRAY!`` band beyond it. The first ``VDD`` strap lies 5 um from the
macro's lower edge and the others follow every 50 um, which crosses both
bands in R0 and in MX on both macro heights.

Signals route on Metal1 to Metal5. TopMetal2 carries nothing and is left to
the chip. The static IR drop must stay within 3% of the supply on each rail.

14 Timing budget
================

The paths that set the period at the slow corner are listed below, with the
5% derate and 280 ps of uncertainty on ``clk``.

=====================  ===================================================================
path                   budget
=====================  ===================================================================
table read             Access 7.35 x 1.05 = 7.72 ns, setup 0.20 ns and uncertainty
                       0.28 ns leave 1.23 ns of 9.433 ns for wire and skew. The
                       capture flops therefore stand at the data pins. The early macro clock
                       adds up to 0.5 ns.
accumulate loop        Access 5.32 x 1.05 = 5.59 ns, bypass mux 0.40 ns, 32-bit prefix
                       adder 2.20 ns, setup 0.20 ns and uncertainty 0.28 ns leave
                       0.76 ns, about 0.5 ns after 330 um of wire from the end data
                       pins. The logic sits at the middle of its macro's pin row.
advance enable         The root gates are clocked about 1 ns early, which leaves
                       9.433 - 0.28 - 1.0 = 8.15 ns. After the flop, about 1.5 ns of
                       buffering to the gate and macro enables, the AND with each
                       valid bit and the gate's setup, more than 5 ns remain.
``res_ready``          9.433 - 4.7 - 0.28 = 4.45 ns for about three gate levels and
                       the buffer tree to about 140 head-register enables of the
                       output buffer.
``pix_valid``          9.433 - 3.8 - 0.28 = 5.35 ns for the load enables of the input
                       buffer entries, 66 flops each.
register port          20 - 9.0 - 0.6 = 10.4 ns from the pin to the first flop and
                       from the last flop to the pin.
crossings              9.4 ns maximum delay, section 10.4.
macro input hold       Up to 1.05 ns on data and bit-mask pins and 0.92 ns on
                       addresses at slow, 0.41 ns at fast, on up to about 900 pins.
                       All eight macros are clocked up to 0.5 ns early, and hold
                       buffers at the pins cover what remains of
                       1.05 + 0.05 - 0.5 = 0.6 ns after the launching flop.
=====================  ===================================================================

15 Size
=======

The plan estimated the sizes at ``LANES`` = 4 from the units below, before
any synthesis. They are estimates.

==============================  ========  ================================================
unit                            cells     content
==============================  ========  ================================================
scatter array and bank sums     12,500    16 signed 16 x 10 multipliers, four 4-input
                                          adders
correction lanes                4,500     4 multipliers of a signed 17-bit difference by
                                          an unsigned 12-bit gain, rounding, saturation
accumulate, bypass and drain    2,500     4 banks
pipeline registers              3,300     about 3,300 flops
window, control, port           3,500     window, control, register port and crossings
buffers and ties                4,000     from synthesis
total                           30,300
==============================  ========  ================================================

At ``LANES`` = 2 the scatter array and the correction lanes halve, which
gives about 21,800 cells. The first synthesis was to measure each unit and
set ``LANES`` to come nearest the planned 31,000 cells.

The measured sizes are listed below, each with the run that measured it.

==========================================  ===============  ==========  ===================
figure                                      plan (estimate)  measured    run
==========================================  ===============  ==========  ===================
cells at synthesis                          about 31,000     40,566      R1 (``4d7c262``)
cells at synthesis, no buffers or ties                       38,347      R1 (``4d7c262``)
standard-cell area at synthesis             0.50 mm2         0.516 mm2   R1 (``4d7c262``)
cells after detailed placement                               45,916      R1 (``4d7c262``)
cells in the final layout                                    49,163      F2 (``384494c``)
standard-cell area in the final layout                       0.652 mm2   F2 (``384494c``)
==========================================  ===============  ==========  ===================

The first synthesis used delay mapping at the slow corner. The scatter array
is the main excess over the plan, with 19,644 cells and 1,796 more in the
bank sums against 12,500 for both, and the correction lanes follow with
11,361 cells against 4,500. Both are built from multipliers. The kit has no
full-adder cell, so each carry-save adder is made of XOR and majority gates.
The unit figures are given in the run record of the first synthesis.

``LANES`` = 2 gave 24,336 cells, 23,054 without buffers and ties. Counted
without buffers and ties, ``LANES`` = 4 lies 7,347 cells over the estimate
and ``LANES`` = 2 lies 7,946 under. ``LANES`` = 4 is the nearer and keeps
one beat per cycle, so it was kept, and the planned size is corrected to
about 40,600 cells at synthesis. An area-mapped scatter array and correction
lanes (run S3, 30,956 cells) kept placed timing, but the smaller outline it
needs gave 918 global-route overflows, so delay mapping stays.

After synthesis the cell count grows by the tie cells, which are split to
one for each load, by the buffers of timing repair, and by the clock tree
and hold buffers.

The sign-off limit ``cells = 62000`` is a ceiling, twice the estimate of
about 31,000 cells, and not a size to reach. The sign-off size check counts
cells without buffers and ties, as in the second row of the table above,
and run F2 gave the same count.

16 Rules from the second review
===============================

A second review of the crossings, resets and clock gating added three rules.

1. The core-reset flag passes through two further ``reg_clk`` flops before
   it steers the port logic. These flops are reset only by ``reg_rst_n``, to
   the level that means the core is in reset, and not by ``rst_n``. The
   flag therefore never changes asynchronously inside live ``reg_clk``
   logic.
2. The table contents are undefined after a core reset, because the macros
   can be accessed while ``rst_n`` falls. The host must load them again
   before it arms an image.
3. The accumulate root gate is enabled while any token is valid from P1 to
   P12 or in the output buffer, and while an image runs, drains or the clear
   runs (section 11). Counting only P9 to P12 would let it close while
   the last beat of an image armed without a drain is still in P1 to P8.

17 Verification and sign-off
============================

17.1 Testbench
--------------

The Python reference model and this specification come before the RTL. The
self-checking testbench is written from the specifications, independently of
the RTL. Its scoreboard checks each bank sum, group, slot and
``res_last`` bit-exactly, and that results arrive in order with none missing
or repeated. Its runs are listed below.

=====================  =================================================================
run                    content
=====================  =================================================================
``test=workload``      back-to-back 64 x 64 images with ``res_ready`` always high, then
                       idle stretches unarmed and armed while waiting for ``pix_sof``
``test=backpressure``  ``res_ready`` low for long stretches, toggling every cycle and
                       random
``test=bypass``        windows one and two beats wide at odd and even origins, random
                       ``pix_valid`` gaps, an image to the same slot right after a drain
``test=port``          table load right after the clear, a march test over all eight
                       macros, refused accesses while not idle
``test=resets``        each reset alone in every cycle of a transfer, both together, from
                       a random state, an access in the first cycle after each release
``test=gains``         gains at and above 0x800, saturation both ways
``test=frames``        window limits, missing, early and extra ``pix_eol`` and ``pix_sof``,
                       a one-beat window and a last line cut short by ``pix_eol``, each
                       drained and followed at once by a one-beat image
``test=arming``        queued arms, window writes while running, each ABORT case,
                       exposures summed without a drain
``test=pauses``        ``pix_valid`` pauses before an image's last beat and after reset
``test=model``         the cases of ``tests/cases`` written by the reference model
=====================  =================================================================

``make bench-lanes2`` builds and runs the same testbench at ``LANES`` = 2.

The workload run prints the figures below. The sign-off goals read all of
them except ``frame_cycles``, which is only recorded.

=====================================  ================================================  ================
line                                   meaning                                           goal
=====================================  ================================================  ================
``FIGURE lanes N``                     ``LANES`` of the RTL package                      2 to 4
``FIGURE image_cycles N``              first to last accepted beat of one 64 x 64        N x lanes at
                                       image, inclusive                                  most 4,096
``FIGURE frame_cycles N``              one image's first accepted beat to the next       1,088 expected
                                       one's, back to back
``FIGURE first_sum_cycles N``          worst, last accepted beat to first result         at most 20
                                       handshake
``FIGURE last_sum_cycles N``           worst, last accepted beat to last result          at most 84
                                       handshake
=====================================  ================================================  ================

The run also prints ``FIGURE load_start_ns``, ``load_end_ns``,
``idle_start_ns``, ``idle_end_ns``, ``armed_idle_start_ns`` and
``armed_idle_end_ns``, the time windows of the sustained load and of the two
idle stretches, from which power is measured.

17.2 Project checks
-------------------

The project's own scripts measure what the sign-off command does not. They
are listed below, and each must be seen to fail once on a bad input.

========================  =================================================================
script check              pass condition
========================  =================================================================
starting utilization      53% at the floorplan, from the synthesised cell area
gated flops               at least 90% of the flops behind a clock gate
idle power                idle standard-cell power at most 15% of full load, both unarmed
                          and armed, from the workload windows
scan shift                a pattern shifted through each chain arrives intact, with
                          all memory enables low
four-state simulation     no control output unknown after reset (Icarus)
floorplan and scan        placed utilization, keep-outs, pin sides, macro orientation,
                          chains and routing layers as in sections 12 and 13, and
                          nothing on TopMetal2
hand-off views            every view present at each corner, ports against the layout,
                          and the abstract and clock latencies against release 1.0
                          (section 18)
SRAM cell merge           each sub-cell shared by the two SRAM libraries identical in
                          both, and written once into the GDS
image-end sweep           ``test=frames`` with a sweep added to a copy of the bench, at
                          ``LANES`` = 4 and 2: windows of 1 to 6 beats by 1 to 3 lines,
                          drained, the last line cut by ``pix_eol`` at each of its beats,
                          a one-beat drained image 0 or 1 cycles behind, the cut image
                          armed or queued behind an image without drain; every sum and
                          both latency limits met (``make check-image-ends``)
========================  =================================================================

17.3 Sign-off
-------------

The sign-off command ``signoff`` runs from ``signoff/chert_roi.toml``. It
checks the testbench on the RTL and on the netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in both modes at both
corners with extracted parasitics, port budgets, slew, capacitance and
fanout, placement, routing, antennas, the power grid and IR drop, DRC and
LVS. The project writes no copy, wrapper or test of these checks.

CI runs ``signoff run --only lock,design,bench``, the flow through global
placement and ``signoff run --early`` on the placed database. ``make
signoff`` rebuilds the block from a clean checkout to GDS and runs the whole
command and the scripts of section 17.2. The block is signed off when one
such run gives SIGNOFF PASS and those scripts pass.

18 Release 1.1
==============

Release 1.1 is a power and clock-tree recovery of release 1.0 (commit
``b00139f``, run RL1). The RTL, the function, the testbench, the outline,
the pins and their layers, the supply straps, the port budgets, the modes,
clocks and corners and every target of the earlier sections stay as in 1.0,
so that a chip built for 1.0 takes 1.1 unchanged. The abstract of 1.1 may
differ from 1.0's in its obstructions only.

The insertion delay of ``clk`` and ``reg_clk`` must stay within 0.1 ns of
1.0's at both corners, because the chip balances its own tree against it
and the port budgets count from the mean register arrival. Depth that the
tree saves is given back as a common trunk at the clock port. The views
check compares the abstract with the pin tables of the integration notes and
the latency reports with run RL1's.

The targets of 1.1 are listed below. The first three rows and the skew are
recovery figures. A recovery figure that three well-founded attempts miss is
listed with its best value and cause, but release 1.1 is made only with
SIGNOFF PASS and every earlier target met. Otherwise 1.0 stays the release.

=============================================  =====================  =====================
figure                                         1.0 (run RL1)          1.1
=============================================  =====================  =====================
standard-cell power at full load, typical      52.08 mW               at most 46.87 mW
(``make power-figures``)
sign-off power over the full-load span         102.87 mW              at most 97.6 mW
setup slack, func, slow (sign-off)             +0.237 ns              at least +0.45 ns
skew of the ``clk`` registers, slow            0.667 ns               at most 0.45 ns
mean ``clk`` register latency, slow and fast   3.454 and 1.425 ns     within 0.1 ns of 1.0's
``reg_clk`` register latency, slow and fast    0.741 and 0.311 ns     within 0.1 ns of 1.0's
earliest macro clock pin before the ``clk``    0.508 ns               at most 0.5 ns
register mean, slow
hold slack, slow and fast, macro pins          +0.151 and +0.084 ns   at least +0.05 ns at
included (sign-off)                                                   each corner
idle standard-cell power against full load     5.4%                   at most 15%
=============================================  =====================  =====================

Hold repair and sizing for power keep a setup slack of 0.45 ns, the setup
target, since the flow's final report and the sign-off agreed within 1 ps
in run RL1. Setup repair keeps its margin of 0.1 ns, so that it buys no
power. Synthesis is unchanged and stays at 53% starting utilization at the
fixed outline.

The tree stage balances the ``clk`` registers on placement estimates, and
routed wires move whole subtrees by up to 0.2 ns against those estimates.
The ECO on the routed database therefore balances them again, in one round
on the routed extraction, to within 0.20 ns of their mean (0.40 ns from
first to last). A subtree or register outside that window moves as a whole:
an early one gets delay buffers at its head, a late one is clocked from a
net higher up its branch that has room for one more load, directly within
150 um or, for a subtree, through a buffer of its own within 300 um; a net
takes one new load at most. A move is made only
where the moved registers' own paths keep the setup target plus 0.02 ns, and
a hold slack of 0.05 ns plus half the shift. Branches that clock a macro keep
the tree stage's clocks, so that every macro stays early. Delay cells at
early capture clocks (below the setup target) are placed before this
balance.

19 Compact derivative
=====================

The compact derivative (release 2.0, configuration ``chert_roi_compact``) is
the block of release 1.x in an outline 22% smaller, for a host chip with
less room. Its targets were set against release 1.1 (commit ``3bd5257``,
run RL2). In run RL2 the 645,377 um2 of
placed standard cells fill about 32% of the rows beside the macros and their
halos, and much of the channel between the table rows is empty. The
derivative recovers that area first, and its shorter wires and a clock tree
built for the smaller outline are its power and clock recovery.

The RTL, the function, ``LANES`` = 4, the eight macros and the locked
testbench are those of the latest 1.x release, release 1.2 since the
pixel-port mend of section 20, and the synthesised netlist is the same as
that release's. The pin
names, their edges and their order along each edge, the port budgets, the
clocks, modes and corners, and every target of the earlier sections except
the outline also stay. The derivative is not a drop-in replacement for 1.x.
Its outline, its west and east pin positions and its clock insertion delay
are its own, and it has its own views and integration notes.

The 1.x release stays as it is. Its configuration and flow remain in the
repository, and a rebuild of it at the derivative's release commit must
give the checksums of its release run (integration notes, section 12; run
RL3 for release 1.2), so that no change made for the derivative reaches
1.x. The two configurations differ
only in the files listed below.

======================  ====================================  ============================================
item                    releases 1.x                          compact derivative
======================  ====================================  ============================================
make                    ``CONFIG=chert_roi`` (default)        ``CONFIG=chert_roi_compact``
outline settings        ``flow/outlines/chert_roi.tcl``       ``flow/outlines/chert_roi_compact.tcl``
sign-off configuration  ``signoff/chert_roi.toml``            ``signoff/chert_roi_compact.toml``
build folder            ``build/chert_roi``                   ``build/chert_roi_compact``
======================  ====================================  ============================================

19.1 Outline
------------

The outline keeps the width of the requirements' outline (section 13.1).
The macro row, the north and south edges and the TopMetal1 strap positions
therefore do not change, and only the height shrinks. The starting
utilization is 68% plus or minus 0.5%, taken as in section 13.1 from the
cell area measured at the floorplan. The floorplan reports of
``chert_roi`` and ``chert_roi_compact`` in run T1 give the same figures for
the same netlist, 517,174.76 um2 of standard cells and 1,440,851.06 um2 of macros,
1.958 mm2 together. The
derivation is listed below beside the outline of 1.x.

=================================  ======================  =========================  ===========================================
quantity                           1.x                     compact                    derivation
=================================  ======================  =========================  ===========================================
standard-cell area at floorplan    0.517 mm2               0.517 mm2                  measured, floorplan report
macro area                         1.441 mm2               1.441 mm2                  4 tables and 4 accumulators
core width                         2,431.68 um             2,431.68 um                kept
core height                        1,523.34 um (403 rows)  1,183.14 um (313 rows)     (1.958 mm2 / 0.68) / core width =
                                                                                      1,184.14 um, down to whole 3.78 um rows
core area                          3,704,275 um2           2,877,018 um2              core width x core height
starting utilization               52.86%                  68.06%                     (macro area + cell area) / core area
die                                2,450.88 x 1,546.02 um  2,450.88 x 1,205.82 um     core plus 9.60 um east and west and
                                                                                      11.34 um north and south, as in 1.x
die area                           3,789,109 um2           2,955,320 um2, 22.0%       die width x die height
                                                           less than 1.x
die aspect                         1.59 : 1                2.03 : 1                   die width / die height
macro row                          2,332 um                2,332 um                   unchanged
channel between the table rows     850 um (810 um inside   510 um (470 um inside      core height - 2 x 336.46
                                   the halos)              the halos)
accumulator column                 908 um                  908 um                     4 x 136.97 + 2 x 160 + 40, centred on
                                                                                      the east edge
space above and below the column   301.51 and 309.96 um    131.41 and 139.86 um       measured, floorplan report
=================================  ======================  =========================  ===========================================

Each accumulator macro is placed with its lower edge on a row boundary, so
the column is centred on whole rows rather than exactly. In both outlines it
measures 911.87 um from the bottom of accumulator 3 to the top of
accumulator 0, with 161.65 um channels and 40.69 um between the pairs. The
space above and below it is therefore not the even split of
(core height - 908) / 2, which gives 137.57 um here and the 308 um of
section 13.1 in 1.x.

The die area is held to the derived outline by the sign-off goal
``die_area_um2`` of the derivative's configuration. Its limits are the
requirements' limits without the die-area goal of 1.x's outline.

19.2 Macros and channels
------------------------

The macros keep their places relative to the edges, their orientations and
their 20 um halos, and soft blockages keep logic out of the accumulator
channel mouths as in section 13.2. The origins (lower-left corners of the
placed macros) from the floorplan report of ``chert_roi_compact`` in run T1
are listed below beside those of 1.x. Every x coordinate is unchanged.

========================  ======  ==========  ===================  ===========
macro                     orient  x (um)      y, compact (um)      y, 1.x (um)
========================  ======  ==========  ===================  ===========
table 0                   R0      10.02       858.02               1,198.22
table 1                   R0      834.18      858.02               1,198.22
table 2                   MX      10.02       11.34                11.34
table 3                   MX      834.18      11.34                11.34
accumulator 0             R0      1,718.48    926.10               1,096.20
accumulator 1             MX      1,718.48    627.48               797.58
accumulator 2             R0      1,718.48    449.82               619.92
accumulator 3             MX      1,718.48    151.20               321.30
========================  ======  ==========  ===================  ===========

The channel between the table rows runs from 347.80 to 858.02 um and still
holds the input buffer and window logic at the west pins, each correction
lane beside its table's pin row and the scatter array at its east end, with
the rows 340 um closer. At global placement the cells fill 33.4% of the
table channel's rows in 1.1 and 52.5% in the derivative (runs T1 and T1b),
so the channel's own density is recorded at global placement and global
route.

Where a table row and an end of the accumulator column stand side by side,
over 205 um at each end against 28 um in 1.x, the 60 um of rows between
them carry every wire between the channel and the strips above and below
the column. A placement blockage keeps cells out of that stretch of each
passage (setting ``passage_blockage`` of the outline). The output buffer halves and
the register port keep their corners in the strips above and below the
accumulator column.

19.3 Pins
---------

The pins keep the names, edges and order of section 13.3 and the layers and
steps of 1.x. The pixel pins and the result pins move with the channel and the column,
while the register port pins and the north pins keep the positions of 1.x.
The pin rows in the floorplan of ``chert_roi_compact`` in run T1 are listed
below.

===============================  =====  ======  =====  ======  ===============================  ===========================
ports                            edge   layer   pins   step    position (um)                    1.x (um)
===============================  =====  ======  =====  ======  ===============================  ===========================
``pix_*``                        west   Metal3  68     2.52    y 518.70 to 687.54               y 688.38 to 857.22
``res_sum[63:0]``, other         east   Metal3  75     1.68    y 1,066.80 to 1,191.12           y 1,321.74 to 1,446.06
``res_*``
``res_sum[127:64]``              east   Metal3  64     1.68    y 28.56 to 134.40                y 113.40 to 219.24
``reg_*``                        south  Metal2  85     1.92    x 1,949.28 to 2,110.56           the same
``clk``, ``rst_n``, test ports   north  Metal2  20     0.96    x 804.96 to 823.20               the same
===============================  =====  ======  =====  ======  ===============================  ===========================

The pixel pins are centred on the core's middle and lie inside the table
channel. The 75 northern result pins span 124.32 um at 1.x's step, and the
stretch between the top of the accumulator column (1,063.07 um) and the
top of the core (1,194.48 um) is 131.41 um. One layer therefore serves, and
no result pin lies beside the column. The southern pins lie between the
bottom of the core (11.34 um) and the bottom of the column (151.20 um).
``clk`` is at x = 815.52 um on the north edge, in the gap between tables 0
and 1.

19.4 Power grid
---------------

The grid keeps the layers, widths and pitches of section 13.4: Metal1 rails
of 0.44 um along every row, Metal5 straps of 5.0 um over each macro with
one pair every 50 um, and TopMetal1 straps of 2.20 um at 75.60 um pitch over
the whole core, which are the block's supply pins. Because the core width
and its west edge are unchanged, the TopMetal1 straps stand at the same x
positions as in 1.x and are only shorter. The Metal5 straps are placed
relative to each macro and cross both of its supply bands as before.
Signals route on Metal1 to Metal5, TopMetal2 is left to the chip, and the
static IR drop must stay within 3% on each rail.

19.5 Clock tree
---------------

The tree of ``clk`` is built for the new outline with no trunk delay, and
its insertion delay is the derivative's own. The mean register latency must
be at most 2.5 ns at the slow corner. Release 1.1 reaches 3.513 ns with its
trunk, and its tree without the trunk read 3.06 ns at the tree stage, so
the builder's own balancing is not enough. The tree is designed from the
position of the ``clk`` pin on the north edge and from the register
clusters. Its rules are listed below.

===============================================  ==========================================
rule                                             value
===============================================  ==========================================
trunk delay at the ``clk`` port                  none
loads on one clock net                           at most eight
macro clock pins before the ``clk`` register     at most 0.5 ns
mean, slow
clock slew at register pins, typical corner      at most 150 ps
routed balance window of the ``clk`` registers   mean plus or minus 0.17 ns (0.34 ns
in the ECO                                       first to last)
===============================================  ==========================================

The builder builds every clock net on its own, the two clock ports and
the 63 gate outputs, with 300 um between buffers, because built from the
ports it balances each gated tree against the slowest with chains of delay
buffers. Which of the flow's own tree stages run is a setting of the
outline (``tree_stages``), and the trunk is 1.x's alone.

The balance window of 1.1, 0.20 ns either side of the mean, is 0.40 ns
wide in all and would equal the derivative's skew target. It is narrowed to
0.17 ns either side, which keeps the balance 0.06 ns inside the target, as
1.1's window stayed 0.05 ns inside its own target of 0.45 ns. The ECO
otherwise balances the registers as in section 18. The port budgets still
count from the mean register arrival, and the derivative's integration
notes give its own insertion delay.

19.6 Targets
------------

The targets of the derivative are listed below beside the figures of
release 1.1 (run RL2). Each is measured as 1.1's was, the sign-off's
figures where it gives them and the block's own scripts for the rest.

===============================================  =======================  ==================================
figure                                           1.1 (run RL2)            compact derivative
===============================================  =======================  ==================================
die area (sign-off goal)                         3,789,109 um2            2,950,000 to 2,960,000 um2
starting utilization (floorplan check)           52.86%                   68% plus or minus 0.5%
die aspect (floorplan check)                     1.59 : 1                 2.03 : 1 plus or minus 0.05
standard-cell power at full load, typical        48.22 mW                 at most 46.87 mW
(``make power-figures``)
sign-off power over the full-load span           98.98 mW                 at most 97.6 mW
mean ``clk`` register latency, slow              3.513 ns                 at most 2.5 ns
skew of the ``clk`` registers, slow              0.437 ns                 at most 0.40 ns
setup slack, func, slow (sign-off)               +0.525 ns                at least +0.45 ns
hold slack, slow and fast, macro pins included   +0.259 and +0.084 ns     at least +0.05 ns at each corner
(sign-off)
earliest macro clock pin before the ``clk``      0.406 ns                 at most 0.5 ns
register mean, slow
clock slew at register pins, typical             119.3 ps                 at most 150 ps
idle standard-cell power against full load,      5.2%                     at most 15%
unarmed and armed
wire length                                      2.518 m                  reported
===============================================  =======================  ==================================

The power, latency, skew and setup rows are recovery figures. One that
three well-founded attempts miss is listed with its best value and cause.
The outline rows and every requirement target are not. Release 2.0 is made
only with SIGNOFF PASS of ``signoff/chert_roi_compact.toml`` and every
requirement met, and the targets of the earlier sections that this table
does not repeat hold unchanged.

19.7 Checks and runs
--------------------

The floorplan check takes its aspect, utilization and die-area targets from
the outline that it checks, read from the outline settings of the
configuration. The compact outline is thus held to 68% and 2.03:1, and 1.x's
to 53% and 1.6:1, and the check must be seen to fail when one outline is
checked against the other's targets (design review, W1).

The derivative holds no spare cells, as 1.x holds none, because every cell
serves the function and a spare flop would fail the scan replacement and
chain checks or leave an untimed endpoint. A change after tape-out
therefore needs the base layers (design review, W2).

The first runs stop at global placement and global route on both outlines
at one commit, and compare density, the table channel's own density,
congestion, wire length and placed timing. Detailed routing of the
derivative starts only with no overflow and timing nearly met.

20 Release 1.2
==============

Release 1.2 is release 1.1 with the pixel port's rule of section 3.5, by
which ``pix_ready`` falls behind the last beat of every image with the drain
flag, however the image ends (interface specification, section 2.1). It
changes the input buffer and the window stage and nothing else. The outline,
the pins and their layers, the supply straps, the port budgets, the modes,
clocks and corners, the flow and its settings stay 1.1's, and the block is
laid out again by 1.1's flow from the changed RTL, so that a chip built for
1.1 takes 1.2 unchanged. Its abstract may differ from 1.1's in its
obstructions only, and the timing models differ in the setup and hold arcs
of ``pix_valid``, ``pix_sof`` and ``pix_eol``, which now also reach the
``pix_ready`` flop.

Release 1.2 must meet every target of sections 1 to 17 and the targets of
section 18 that 1.1 met: the skew of the ``clk`` registers, both clock
insertion delays within 0.1 ns of 1.0's, the earliest macro clock, the setup
and hold margins and the idle power. The two power targets that 1.1 missed
are reported against 1.1's figures. Release 1.2 is made only with SIGNOFF
PASS and every project check of section 17.2 passed, the image-end sweep
among them.
