.. ==========================================================================
.. placement_first.rst : first placements and the east strip
.. ==========================================================================

==========================================
Runs S1 and R1: first placement
==========================================

Run S1 placed the first complete RTL on the floorplan of the plan, with the
accumulator column flush against the east core edge. Placed timing met
(WNS +0.238 ns at the slow corner, ideal clocks), but the global-route
estimate reported 20 overflows.

::

    Metal3  ... 36.47%  1 / 0 / 1
    Metal4  ...  9.14%  0 / 1 / 19
    Total   1793677  334422  18.64%  1 / 1 / 20

All of them lay on two nets, ``results[56]`` and ``results[94]``. A bank's
result flop in an accumulator channel feeds the output-buffer half north or
south of the column, and the only exit of a channel was its west mouth,
about 700 um from the sums at its east end, so the net crossed an
accumulator macro, which blocks Metal1 to Metal4.

The column now stands one halo (20 um) off the east core edge. The strip has
no rows and gives each channel an east exit with 82 vertical tracks on
Metal2 and Metal4. Run R1 (commit ``4d7c262``) then showed no overflow.

=========================  =============  =============
figure                     S1             R1
=========================  =============  =============
cells after placement      not recorded   45,916
WNS, slow, ideal (ns)      +0.238         +0.619
TNS (ns)                   0              0
hold, ideal clocks (ns)    -0.412         -0.398
global-route overflow      20             0
utilization, placed        not recorded   54.81 %
=========================  =============  =============

The worst R1 paths of each class (setup, slow corner, ideal clocks):

=====================  ==========  ====================================
class                  slack (ns)  endpoint
=====================  ==========  ====================================
table read             +1.002      table_read.capture_words[161]
accumulate loop        +0.619      banks[3].accumulator.write_data[24]
advance enable         +3.162      input_buffer.pix_ready
res_ready              +1.569      output_buffer.head_gate enable
input ports            +2.784      input_buffer.count[1]
output ports           +2.805      pix_ready
crossings              +7.356      reg_port.reg_rdata[26]
raw resets             +4.827      control.arm_y0[5] reset pin
accumulator inputs     +3.435      banks[2].accumulator macro A_MEN
=====================  ==========  ====================================

The hold misses before the clock tree are on the accumulator macros'
write-data pins (-0.398 ns at slow, -0.18 ns at fast), as the plan expects
before the macros are clocked early. Not checked here: routed timing,
hold after the tree, scan shift.
