.. ==========================================================================
.. interface.rst : Chert-ROI port and register behaviour
.. ==========================================================================

========================================
Chert-ROI interface and register map
========================================

1 Ports
=======

Chert-ROI has one core clock (``clk``, 106 MHz), one register-port clock
(``reg_clk``, 50 MHz) and two active-low resets. The behaviour below is
specified at these two frequencies, and other frequencies are not. The ports are listed below by
interface. Every output is driven straight from a flip-flop.

================  =====  =======  ========  ==============================================
port              dir    width    clock     function
================  =====  =======  ========  ==============================================
``clk``           in     1                  core clock
``rst_n``         in     1                  core reset, active low, asynchronous assertion
``pix_valid``     in     1        clk       pixel beat valid
``pix_ready``     out    1        clk       pixel beat accepted when high with pix_valid
``pix_data``      in     64       clk       four 16-bit unsigned pixels, pixel 0 in [15:0]
``pix_sof``       in     1        clk       first beat of a frame
``pix_eol``       in     1        clk       last beat of a line
``res_valid``     out    1        clk       result valid
``res_ready``     in     1        clk       result taken when high with res_valid
``res_sum``       out    128      clk       bank b sum in [32b+31:32b], two's complement
``res_group``     out    6        clk       site group of the result, 0 to 63
``res_slot``      out    2        clk       image slot of the result
``res_last``      out    1        clk       high on group 63 of a drain
``reg_clk``       in     1                  register-port clock
``reg_rst_n``     in     1                  register-port reset, active low
``reg_req``       in     1        reg_clk   transfer request
``reg_we``        in     1        reg_clk   1 write, 0 read
``reg_addr``      in     15       reg_clk   word address
``reg_wdata``     in     32       reg_clk   write data
``reg_ack``       out    1        reg_clk   one-cycle answer to a request
``reg_err``       out    1        reg_clk   answer is a refusal, valid with reg_ack
``reg_rdata``     out    32       reg_clk   read data, valid with reg_ack
``scan_en``       in     1        both      scan shift enable, 0 in functional mode
``test_mode``     in     1        both      test mode, 0 in functional mode
``scan_in``       in     8        both      scan chain inputs
``scan_out``      out    8        both      scan chain outputs
================  =====  =======  ========  ==============================================

Inputs are sampled on the rising edge of their clock. ``scan_en`` and
``test_mode`` must be held low in functional operation. The result outputs
reset to zero and hold their last value while ``res_valid`` is low.

2 Pixel input
=============

2.1 Handshake
-------------

A beat is transferred on each rising edge of ``clk`` at which ``pix_valid``
and ``pix_ready`` are both high. ``pix_data``, ``pix_sof`` and ``pix_eol`` are
sampled with it. The block places no rule on ``pix_valid``: it may fall
without a transfer, and gaps of any length are allowed. ``pix_ready`` can
fall in any cycle.

``pix_ready`` is low while ``rst_n`` is low, during the accumulator clear that
follows the core reset (256 cycles), while a drain is being issued, and when
the input buffer is full. It falls at the edge after the last beat of an
image with the drain flag is accepted, the beat that ends the image's last
line by ``pix_eol`` or by the window's width, and stays low until the drain
is being issued, so that no beat of the next image is accepted ahead of the
drain. This holds however the image ends, also for a one-beat window and a
last line cut short by ``pix_eol``. Where the block foresees that the next
beat is such a last beat, ``pix_ready`` can also be low for one cycle in
which no beat arrives, and it can be low for single cycles while the
pipeline is stopped with one beat held. Otherwise it is high, also when no
image is armed. ``pix_ready`` comes from a flop. Its next value depends on
``pix_valid``, ``pix_sof`` and ``pix_eol`` of the beat being accepted, never
in the same cycle. The port opens again one edge before the last drain
token, and a beat accepted then waits in the input buffer and can start the
queued image.

2.2 Frames and the window
-------------------------

The camera sends its region of interest as lines of beats. A beat carries
four horizontally adjacent pixels, pixel 0 leftmost. The window registers
(section 5) place that region in the 64 x 64 pixel frame of the site array.
Its origin is given in beats (``X0``, 0 to 15) and rows (``Y0``, 0 to 63),
its size as ``WIDTH`` beats and ``HEIGHT`` lines.

Beat k of line l of an image lies at frame beat column ``bx = X0 + k`` and
frame row ``r = Y0 + l``, so its pixel p lies at pixel column ``4 bx + p``.

The following rules decide which beats belong to an image.

* Beats that arrive while no image is running are accepted and discarded.
  This includes beats while nothing is armed and beats without ``pix_sof``
  while an image is armed and waits for its start.
* An armed image starts at the first accepted beat with ``pix_sof`` high. That
  beat is beat 0 of line 0.
* A line ends at the beat with ``pix_eol`` high or at beat ``WIDTH - 1``,
  whichever comes first. A line that ends at a beat where this does not hold
  exactly (``pix_eol`` before beat ``WIDTH - 1``, or beat ``WIDTH - 1``
  without ``pix_eol``) sets the sticky flag ``EOL_ERR``.
* The image ends with the last beat of line ``HEIGHT - 1``.
* An image starts and ends when the window stage takes its first and last
  beat. While results are held by ``res_ready``, this can trail the beats'
  acceptance at the port by the two entries of the input buffer, so a host
  that queues the next arm must first see STATUS.QUEUED low.
* A beat with ``pix_sof`` inside a running image, other than its first beat,
  sets the sticky flag ``SOF_ERR`` and restarts the counters: that beat
  becomes beat 0 of line 0. The sums already added stay in the slot.

Because a line can never hold more than ``WIDTH`` beats, every beat of an
image lies inside the window, and a beat outside any image updates nothing.

3 Function
==========

3.1 Pixel tables
----------------

Four tables of 1,024 words of 64 bits hold the calibration of each pixel.
Table p serves pixel p of every beat. The word of the beat at frame row r and
beat column bx is ``r x 16 + bx``. Its fields are listed below.

=======  =========  ==================================================
bits     field      format
=======  =========  ==================================================
11:0     offset     unsigned 12-bit
23:12    gain       unsigned Q2.10 (0x400 is 1.0, 0xFFF is 3.999)
33:24    weight 0   signed 10-bit, site of bank 0
43:34    weight 1   signed 10-bit, site of bank 1
53:44    weight 2   signed 10-bit, site of bank 2
63:54    weight 3   signed 10-bit, site of bank 3
=======  =========  ==================================================

The table contents are undefined after a core reset, since the macros can be
accessed while ``rst_n`` falls. The host must load them again before it arms
an image.

3.2 Correction
--------------

Each raw pixel ``raw`` (unsigned 16-bit) is corrected to a signed 16-bit value

``corr = sat16( floor( ((raw - offset) x gain + 512) / 1024 ) )``

where ``raw - offset`` is a signed 17-bit difference, ``gain`` is taken as
unsigned, the floor rounds towards minus infinity (round half up of the
quotient), and ``sat16`` clamps to the range -32,768 to 32,767.

3.3 Sites, banks and words
--------------------------

Site (i, j), with column i and row j from 0 to 15, covers pixel columns
``4i`` to ``4i + 7`` and rows ``4j`` to ``4j + 7``. Its bank is
``b = 2 x (j mod 2) + (i mod 2)``, and its group is
``g = (j div 2) x 8 + (i div 2)``, so each group holds one site of each bank.

A beat at (bx, r) lies in cell ``cx = bx``, ``cy = r div 4``. It is covered by
sites ``i`` in {cx - 1, cx} and ``j`` in {cy - 1, cy}, one of each bank. Site
indices below 0 do not exist, so beats in cell column 0 or cell row 0 update
fewer than four sites.

For each bank b with an existing covering site (i, j), the beat adds

``sum(i, j) += corr(0) x w_b(0) + corr(1) x w_b(1) + corr(2) x w_b(2) + corr(3) x w_b(3)``

where ``corr(p)`` is the corrected pixel p and ``w_b(p)`` is weight b of its
table word. The product and lane sum are exact. The site sum is 32-bit two's
complement, modulo 2^32.

3.4 Slots, arming and drain
---------------------------

The accumulator memory holds four slots of 256 site sums. An image is armed
with a slot and a drain flag. Its beats add into that slot. When the image
ends and the drain flag is set, the block sends the 64 groups of the slot in
ascending order as 64 results and clears each word to zero behind it. A
result carries the four bank sums of its group (``res_sum``), the group, the
slot, and ``res_last`` on group 63. An image armed without the drain flag
leaves its sums in the slot, so later images to that slot add to them, and a
later image with the drain flag sends the total.

The four slots are cleared to zero after each core reset. A drained slot is
zero afterwards.

3.5 Throughput and latency
--------------------------

With ``LANES`` = 4 one beat is accepted in every cycle of an image. A 64 x 64
image takes 1,024 cycles, and the drain holds ``pix_ready`` low for 64 more.
With ``res_ready`` held high from an image's last accepted beat until its
last result, the first result handshake of a drained image comes within 20
cycles of its last accepted beat and the last within 84. With ``LANES`` = 2
a beat is accepted every second cycle once the input buffer is full, so a
64 x 64 image is accepted within 2,048 cycles, and each result comes up to
two cycles later than with ``LANES`` = 4, still within both limits.

4 Register port
===============

4.1 Transfers
-------------

The host starts a transfer by driving ``reg_req`` high with ``reg_we``,
``reg_addr`` and ``reg_wdata``, and holds all four until it samples
``reg_ack`` high. The block answers each transfer with ``reg_ack`` high for
exactly one ``reg_clk`` cycle, with ``reg_err`` and ``reg_rdata`` valid in
that cycle. ``reg_rdata`` is zero on writes and on refused transfers. The
host drops ``reg_req`` in the cycle after ``reg_ack``. The block starts a new
transfer only after it has sampled ``reg_req`` low, so a request held high
is answered once.

An answer comes within 32 ``reg_clk`` cycles of the request. The first
answer after a register-port reset can also wait for a transfer that the
reset abandoned, up to 32 more cycles.

4.2 Address map
---------------

The port addresses 32-bit words. The map is listed below. An address that is
not listed, a write to a read-only register and a refused access are
answered with ``reg_err`` and change nothing.

===============  ==========  =====  ===================================================
address          name        type   content
===============  ==========  =====  ===================================================
0x0000-0x1FFF    TABLE       rw     table ``addr[12:11]``, word ``addr[10:1]``, half ``addr[0]``
0x2000-0x23FF    ACCUM       rw     bank ``addr[9:8]``, word ``addr[7:0]``
0x4000           WIN_X       rw     ``[3:0]`` X0, ``[12:8]`` WIDTH, reset X0 0, WIDTH 16
0x4001           WIN_Y       rw     ``[5:0]`` Y0, ``[14:8]`` HEIGHT, reset Y0 0, HEIGHT 64
0x4002           ARM         wo     ``[1:0]`` slot, ``[4]`` drain flag; reads 0
0x4003           ABORT       wo     any write aborts; reads 0
0x4004           STATUS      ro     see below
0x4005           ERROR       rw1c   ``[0]`` SOF_ERR, ``[1]`` EOL_ERR
0x4006           CONFIG      ro     ``[2:0]`` LANES
===============  ==========  =====  ===================================================

A new SOF_ERR or EOL_ERR event wins over a clearing write in the same
cycle. TABLE half 0 is bits 31:0 of the 64-bit word and half 1 is bits 63:32. A
write changes only its half. ACCUM word w of bank b is
``slot x 64 + group``. Unused bits of a register read as 0 and are ignored
on writes.

The STATUS bits are listed below.

=====  ===========  =========================================================
bit    name         set while
=====  ===========  =========================================================
0      IDLE         no image armed or running, no drain or clear, every
                    stage from the window stage on and the result buffer
                    empty. Beats that the input buffer discards leave it
                    set.
1      ARMED        an image is armed and waits for ``pix_sof``
2      RUNNING      an image is running
3      DRAINING     drain tokens are being issued
4      CLEARING     the post-reset accumulator clear runs
5      QUEUED       a second arm is queued
9:8    SLOT         slot of the armed, running or draining image, else 0
=====  ===========  =========================================================

4.3 Accesses that meet
----------------------

The outcome where two requests meet on one resource is given below.

* TABLE and ACCUM accesses are accepted only while STATUS.IDLE is set.
  Otherwise they are refused with ``reg_err`` and change nothing.
* A write to WIN_X with X0 + WIDTH above 16 or WIDTH 0, or to WIN_Y with
  Y0 + HEIGHT above 64 or HEIGHT 0, is refused and the register keeps its
  value.
* An ARM write copies the slot, the drain flag and the current WIN_X and
  WIN_Y into the arm. Later window writes change only later arms, so a
  window write while an image runs, or while an arm is queued, never changes
  either of them.
* With no image armed, running or draining, an ARM write arms an image. An arm during
  the accumulator clear is taken at once, and its image waits for the end of
  the clear. With one armed,
  running or draining and none queued, it queues the arm. With one queued it
  is refused. A queued arm becomes the armed image in the cycle after the
  current image ends, or after its drain has been issued.
* An ABORT while an image runs ends it at once. Its slot is then drained as
  for a completed image, whatever its drain flag. An ABORT while an image is
  armed and waits cancels that arm, and a queued arm then becomes the armed
  image in the next cycle. An ABORT with no image, or during a
  drain, changes nothing. A queued arm is never cancelled. An ABORT is never
  refused.
* Beats accepted on the pixel port while an ABORT transfer is in progress
  may or may not belong to the image. Beats accepted before its ``reg_req``
  rises belong to it, unless a full result buffer stops the pipeline in the
  meantime.
* With ``LANES`` = 2, an ABORT in the middle of a beat lets the second
  token of that beat finish, so a beat is never half added.
* Result back-pressure: ``res_valid`` stays high and every result output
  stays unchanged until ``res_ready`` is sampled high. No result is lost or
  repeated. The pipeline stops while the result buffer is full, which stops
  the pixel port.

5 Resets
========

5.1 Core reset
--------------

``rst_n`` acts on the core domain alone. It must be held low for at least
three ``reg_clk`` periods (60 ns), which also covers six ``clk`` periods.
The register port can still forward a request up to two ``reg_clk`` edges
after ``rst_n`` falls, and that request must meet the core's request
synchroniser while it is still held busy. This needs
2 x 20 + 9.4 - 2 x 9.433 = 30.5 ns, so 60 ns leaves about 29 ns of margin.
While ``rst_n`` is low ``pix_ready`` and ``res_valid`` are low, and a
register request is answered with ``reg_err`` and has no effect. So are
requests sampled at the first four rising edges of ``reg_clk`` after
``rst_n`` rises, while the core-reset flag is released through its
synchronisers. A transfer in
progress when ``rst_n`` falls is answered either with its own result or with
``reg_err``, and a refused write may or may not have taken effect. After
release the window registers, the arm, the error flags and the result buffer
are at their reset values, the accumulator clear runs for 256 cycles with
STATUS.CLEARING set, and the table contents are undefined.

5.2 Register-port reset
-----------------------

``reg_rst_n`` acts on the register port alone. It must be held low for at
least three ``reg_clk`` periods (60 ns). The handshake itself needs no
minimum, because the request stays low until the synchronised release and
for at least three cycles after it while the acknowledge synchroniser leaves
its busy level, so the core always sees it low. The 60 ns covers the reset
synchroniser with margin. While ``reg_rst_n`` is low ``reg_ack`` and
``reg_err`` are low. A transfer in progress is abandoned without an answer,
and it may or may not take effect in the core. The host must drop or restart
a transfer after any ``reg_rst_n`` pulse. A request still held high after
the release is a new transfer, so its access can take effect twice. After
release the port answers the next request once the core has finished any
transfer that was in progress.

5.3 Both resets
---------------

The two resets may be asserted and released in any order and at any time
relative to each other and to a transfer. Each side waits for the other side
to be idle before it starts a new transfer, so no stale answer completes a
later request.

6 Test mode
===========

With ``test_mode`` high, each reset synchroniser is bypassed by its raw reset
port. With ``scan_en`` high every clock gate is transparent and every
memory enable is held low, so shifting never writes a macro. The scan flops
replace the functional flops at the floorplan stage, and the chains are
stitched by placed location after global placement. Seven chains run on
``clk`` and one on ``reg_clk``.
