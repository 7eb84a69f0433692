.. ==========================================================================
.. design_review.rst : faults found in the Chert-ROI architecture
.. ==========================================================================

=======================
Chert-ROI design review
=======================

The architecture was reviewed against the requirements before design work
by working concrete cases through it, and a second review covered the
crossings, resets and clock gating. The faults found are listed below with
their severity, fix and covering test or run.

====  ==================================================  ========  ==============================================  ===========================
id    failing case                                        severity  fix                                             covering test or run
====  ==================================================  ========  ==============================================  ===========================
R1    A drain sees ``res_ready`` high in one cycle and    serious   ``res_ready`` drives the output buffer pop and  ``test=backpressure``,
      low in the next. With ``res_ready`` only                      the D input of the advance-enable flop, with    ``test=workload``
      registered, that result is sent twice or lost, and            4.45 ns left. The advance enable stays a flop
      sending every other cycle instead puts the last               output.
      sum about 140 cycles after the last beat.
R2    In a window two beats wide at an odd origin, beat   serious   A write-history register per bank. The bypass   ``test=bypass``,
      k is read on the edge that writes beat k - 2 to               takes the P11 sum, then the history, then the   ``make bench-lanes2``
      the same word. The sum of k - 2 is then held                  macro, and issues no port A read on a match. A
      nowhere in k's add cycle, and bank 1 keeps only               drain token's bypass value is its zero.
      every second row.
R3    After reset the host writes table 0 word 0.         serious   Each root-gate enable is a registered OR of a   ``test=port``,
      Accesses are allowed only while idle, but all root            running image, valid tokens in its stages and   ``test=workload``
      gates are off while idle, so the write is lost and            a pending register access. Idle begins only
      the read-back hangs or returns stale data.                    with the output buffer empty. Beats with no
                                                                    image armed are discarded by the ungated input
                                                                    buffer control.
R4    ``reg_rst_n`` clears the payload while the core     serious   Payload and response flops have no reset. The   ``test=resets``
      samples it and writes a wrong table word or arms              request and acknowledge synchronisers reset to
      an image. A short reset on one side lets a stale              the busy level, and each side waits for the
      acknowledge complete a later read, or makes the               other's level low. ``reg_err`` comes from a
      core execute a still-high request again.                      core-reset flag during core reset. Minimum
                                                                    reset lengths are derived.
R5    An 80 um accumulator channel leaves 10 rows         serious   160 um channels with about 82,000 um2           first placement (runs/)
      (26,600 um2) inside its halos for about 29,000 um2            placeable. The column grows to 908 um.
      of logic of two banks. It cannot legalise or
      route, and the one-cycle loop cannot move out of
      it.
R6    Tables, accumulators, gaps and an east output       serious   The accumulator column stands against the east  first synthesis (runs/)
      strip need 2,362 to 2,442 um of row. At 53% and               edge with the output buffer halves above and
      1.6:1 the core is 2,421 um wide at 0.5 mm2 of                 below it, and macros are 20 um apart. The
      cells and 2,334 um at ``LANES`` = 2.                          2,312 um row fits down to 0.33 mm2 of cells.
m1    A gain of 0x800 or more taken as signed turns a     minor     The signed 17-bit difference is multiplied by   ``test=gains``
      positive correction negative.                                 the gain zero-extended to 13 bits.
m2    Macro inputs need up to 1.05 ns of hold on data     minor     All eight macros are clocked up to 0.5 ns       hold after clock tree
      and bit-mask pins and 0.92 ns on addresses at slow            early, and hold buffers are placed at the
      (0.41 ns at fast), on several hundred pins.                   pins.
m3    The advance enable reaches 12 macro port enables    minor     The advance-enable budget counts 12.            first placement (runs/)
      (one per table, two per accumulator), not the 8
      first counted.
m4    The accumulate loop has 0.76 ns of margin, about    minor     The loop logic sits at the middle of each pin   first placement (runs/)
      0.5 ns after the wire from the end data pins of               row, and the macros are clocked early.
      its macro.
m5    The drain cannot overlap the next image, because    minor     Throughput is held as 1,024 cycles for the      ``test=workload``
      both accumulator ports are busy on each beat.                 beats of an image (image_cycles x lanes at
      Back-to-back images therefore start 1,088 cycles              most 4,096), and frame_cycles is recorded.
      apart, not 1,024.
m6    At ``LANES`` = 2 a beat becomes two tokens, which   minor     Drain tokens still issue one per cycle, and     ``make bench-lanes2``
      could stretch the drain and the result latency.               the latencies hold.
m7    A window past 16 beats or 64 rows, or a missing     minor     Such windows are refused with ``reg_err``. A    ``test=frames``
      ``pix_eol``, lets beats alias onto other sites or             line ends at beat WIDTH - 1 with EOL_ERR, and
      into the next slot.                                           beats outside the window update nothing.
m8    In scan shift the macro enables come from shifting  minor     The wrappers hold the memory enables low while  scan shift simulation
      flops and can write at random.                                ``scan_en`` is high.
m9    A window write while an image runs with an arm      minor     Window and slot are latched when an image is    ``test=arming``
      queued could change the running or the queued                 armed.
      image.
m10   The macros' ``VDD!`` pins cover only a band of      minor     Metal5 straps are placed over both supply       sign-off grid and ir checks
      38.8 um (tables) or 47.0 um (accumulators) next to            bands of each macro.
      the pin row, which a uniform strap pitch can miss.
m11   Idle power measured only unarmed misses the usual   minor     The pixel-path root gate opens at the first     ``test=workload``
      state of an exposure, armed and waiting for                   ``pix_sof``, and idle is measured armed and
      ``pix_sof``.                                                  unarmed.
m12   The bound of 16 cycles from beat to accumulator     minor     The bound is stated in the pipeline section of  none, text only
      update was missing from the timing budget.                    the specification.
S1    ``rst_n`` falls as a ``reg_clk`` edge samples the   serious   The flag passes two further ``reg_clk`` flops   sign-off crossings check
      core-reset flag, which steers the port logic                  that only ``reg_rst_n`` resets, and only their
      directly. Some flops take the new level and others            output steers the port. The minimum ``rst_n``   (structure); ``test=resets``
      the old, and a transfer can be answered twice or              length covers these edges.                      (function, without delays)
      with a mixed answer.
S2    ``rst_n`` falls during a table access and changes   serious   None in hardware. The tables are undefined      ``test=resets``
      the macro's address or enable close to its clock              after a core reset, and the host reloads them
      edge, which can corrupt any table word.                       before it arms an image.
S3    An image armed without a drain ends while its last  serious   The accumulate root-gate enable includes any    ``test=pauses``
      beat is in P1 to P8. The accumulate root gate sees            valid token from P1 to P12 or in the output
      no running image, no drain and no token in P9 to              buffer, and running, draining and clearing.
      P12 and closes, and the beat's update is lost.
====  ==================================================  ========  ==============================================  ===========================

Release 1.1
===========

The plan of release 1.1 (specification, section 18) was reviewed in one
further pass against the requirements, the rest of the plan and the signed-off
release 1.0. Its faults are listed below with the fix now in the plan and
the run or check that must cover each.

====  ==================================================  ==============================================  ===========================
id    failing case                                        fix                                             covering test or run
====  ==================================================  ==============================================  ===========================
V1    A shorter tree moves every port budget earlier      The insertion delay of each clock stays within  views check (latency items
      against the ``clk`` pin, so a chip balanced for     0.1 ns of 1.0's at both corners, and depth      against run RL1's reports);
      1.0 launches pixels late and captures ``res_*``     saved returns as a common trunk at the port.    Liberty port arcs listed
      late.                                                                                               against RL1's models by
                                                                                                          ``make liberty-compare``,
                                                                                                          not judged
V2    A twelve-register leaf fails the sign-off's         The tree keeps at most eight loads a net, and   sign-off electrical and
      fanout limit of eight on clock nets, although its   fewer levels come from removing the stages      clocks checks
      slew would allow it.                                that 1.0 added.
V3    The area-mapped netlist leaves the starting         Synthesis is unchanged, and power is recovered  floorplan check on the
      utilization window of 53% plus or minus 0.5%.       after placement.                                netlist of each run
V4    Hold repair and sizing for power spend the setup    Both keep 0.45 ns of setup slack, the target;   slack after the tree,
      margin that a better tree gives back.               setup repair keeps its 0.1 ns.                  global route and ECO in the
                                                                                                          run record; sign-off setup
V5    Under the three-attempt clause, 1.1 could replace   The clause covers the recovery figures only,    ``signoff run --release``
      1.0 with a missed requirement target.               and 1.1 is released only with SIGNOFF PASS and  on the 1.1 build
                                                          every requirement target met.
====  ==================================================  ==============================================  ===========================

Release 2.0
===========

The plan of the compact derivative (specification, section 19) was reviewed
in one further pass against the requirements, the rest of the plan and the
signed-off release 1.1. Every figure of its outline derivation was derived
again and holds. Its faults are listed below with the fix now in the plan,
the test or run that must cover each, and the state of that cover. Run T1
takes both outlines through global placement and global route at one commit
(``runs/floorplan_trial.rst``), and run CP1 is the derivative's first whole
run.

====  ==========================================  ========  ========================================  ==================================  ==================================
id    failing case                                severity  fix                                       covering test or run                state
====  ==========================================  ========  ========================================  ==================================  ==================================
W1    The floorplan check holds every outline to  serious   The requirements' outline is 1.x's. The   ``make check-floorplan`` on each    run T1: 37 of 37 items pass on
      1.6:1 plus or minus 0.05 and 53% plus or              derivative's outline (68% plus or minus   configuration, with its own and     each outline with its own targets;
      minus 0.5%, so its aspect and utilization             0.5%, 2,450.88 um wide, at most           with the other outline's targets    each fails 4 items (utilization,
      items fail on the 2.03:1, 68% outline in              2,960,000 um2) is its own requirement,    (``CHECK_OUTLINE``), and the fault  aspects, die area) against the
      CI and in ``make signoff``, and a                     held by a die-area goal in its            ``floorplan_die_of_other_outline``  other's; the fault's die gives
      derivative with every requirement met                 configuration. The floorplan check takes  of the derivative's configuration   FAIL die_area. The fault in a
      cannot be made. No 1.6:1 outline of the               its aspect, utilization and die-area                                          sign-off run: to be run
      target area holds the 2,332 um macro row              targets from the outline that it checks.
      (its core is 2,157 um wide).
W2    A plain spare flop fails the floorplan      serious   The derivative holds no spare cells, as   synthesised netlist checksum equal  netlist md5 36a5bcd7, the same as
      check's scan replacement item, a tied scan            1.x holds none. The integration notes     to the 1.x release's; the           run RL2's (run T1), and b8e623c1,
      flop fails its chain item and the scan                say that a change after tape-out needs    floorplan check's scan items; the   release 1.2's, since the
      shift check ("scan flops outside chains"),            the base layers.                          scan shift check (``make            pixel-port mend; scan items pass
      and a spare flop with a tied clock leaves                                                       check-scan-shift                    at placement (run T1b) and in CI;
      a D pin that no mode times, which the CI                                                        CONFIG=chert_roi_compact``) on a    scan shift: to be run, no finished
      flow's endpoint check fails. Every cell                                                         finished build                      build yet
      must also serve the function.
W3    Once the accumulator column sits on whole   minor     The outline is derived with the column    floorplan report and placement of   strips of 131.41 and 139.86 um
      rows, the strips above and below it are               on whole rows (specification, section     the strips, runs T1a and T1b        (run T1); they hold the output
      about 131 and 140 um, not an even 138 um              19.1).                                                                        buffer halves and register port,
      each, and the output buffer halves and the                                                                                          but also most of banks 0 and 3's
      register port must fit in them.                                                                                                     accumulate loops, and their
                                                                                                                                          passages overflow at global route
                                                                                                                                          (runs T1a, T1b): open
W4    The 75 northern result pins need about 124  minor     The pins span 124.32 um, from 1,066.80    pin positions in the floorplan;     positions measured in run T1's
      um at 1.x's step of 1.68 um, in a stretch             to 1,191.12 um, inside the 131.41 um      the pin-side items of the           floorplan; pin_sides passes (run
      of about 131 um above the column, so they             between the column top and the core top,  floorplan check                     T1b)
      could reach beside the column or need a               so Metal3 alone serves.
      second layer.
W5    The skew target of 0.40 ns is as wide as    minor     The routed balance window narrows to      own spread after the ECO and the    to be run, no routed build yet
      the window that 1.1's routed balance works            0.17 ns either side of the mean (0.34     sign-off's skew of the ``clk``
      to (0.20 ns either side of the mean), so              ns).                                      registers in a whole run
      the balance could leave the skew at the
      target's edge.
W6    1.1's tree without its trunk read 3.06 ns   minor     No trunk delay. The tree is designed      mean ``clk`` register latency at    runs CT1 to CT5 and T1b: best
      at the tree stage, so a mean latency of at            from the ``clk`` pin on the north edge    the tree stage, and in the views'   2.648 ns at the tree stage (T1b),
      most 2.5 ns cannot come from the builder's            and the register clusters.                latency reports of a whole run      skew 0.973 ns and macros up to
      balancing alone.                                                                                                                    0.749 ns early; open
W7    The table channel fills about 65% of its    minor     The channel's own density is recorded at  run T1, both outlines at one        33.4% and 35.8% in 1.1, 52.5% and
      rows against about 40% in 1.1, which a                global placement and global route.        commit                              55.1% in the derivative at global
      mean density over the whole block would                                                         (``runs/floorplan_trial.rst``)      placement and global route (runs
      not show.                                                                                                                           T1, T1b)
====  ==========================================  ========  ========================================  ==================================  ==================================
