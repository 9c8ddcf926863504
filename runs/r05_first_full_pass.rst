===============================================
r05: first full pass, channel to GDS and sign-off
===============================================

The channel went through every stage to GDS on the 1,296.00 x 941.22 um
outline of r04, with scan stitched by location, the skew schedule built on
the tree and the constraints read again after it. The top followed with the
channel's routed views and stopped at global routing. Commits 84e0d8e and
993616d; channel variant ``base``, 35 minutes on 8 threads.

Channel, from the flow's logs:

.. code-block:: text

   scan chain 0: 614 flops ... scan chain 3: 614 flops
   placement repair  final |  WNS 0.085 ns
   schedule SRAM A_CLK             3 pins  slow -0.752 ns  fast -0.363 ns
   schedule loop input registers  27 pins  slow +0.449 ns  fast +0.203 ns
   [INFO RSZ-0032] Inserted 108 hold buffers.
   worst slack max 0.20     (after the tree, placement parasitics)
   global route repair final |  WNS 0.116 ns
   [INFO DRT-0199]   Number of violations = 0.   (after three antenna rounds)

Routed, the channel holds 460,411 um2 of cells over 911,651 um2 of core less
SRAMs and halos, 50.5%, against 428,541 um2 (47.0%) placed. Hold buffers are
1,535 um2, 0.33% of the cell area. The channel's insertion delay (mean
register arrival behind its clock pin) is 1.278 ns slow and 0.608 ns fast.

``signoff run signoff/mcc_channel.toml`` on it passed lock, design, size,
structure, bench, grid, antenna, parasitics, corners, slack (42 of 42:
setup and hold in both modes at every corner), routing, macros, rtl, lvs,
coverage, exceptions, clocks, constrained, sdc, gatesim, power and ir. It
failed on:

.. code-block:: text

   FAIL  electrical  12 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst
              u_delay_line/u_ram_low/u_macro/A_DOUT[23] 87.87 fF (at most 64)
         fail port_buffers: 7 ports meet logic with no buffer or pad between:
              scan_in[0], scan_in[1], scan_in[2], scan_out[0], scan_out[1] and 2 more
   FAIL  mutants     0 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
         fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent)

The flow buffers ports before global placement, when the scan ports still
had no logic, so stitching now buffers them itself. The SRAM read-data nets
were under their limit at global route and over it once routed, so the
repair's capacitance margin is now 40%. The surviving mutants (registers
that the bench never sees unreset, the scan-mode reset bypass, a table
access to an enabled channel, some datapath bits) need better tests, which
are the bench's next work.

Top: the stock tree builder, balancing the channels' clock pins against the
registers from the channels' views, spread the top's registers from 5.4 to
13.4 ns (trial on stand-in views) and from 0.9 to 3.5 ns with
``-no_insertion_delay``. The channel pins are now taken off the net while the
register tree is built and get their own repeated branch afterwards. With
that, the four pins arrived within 8 ps of each other (1.367 to 1.375 ns
slow, 0.726 to 0.733 fast), the clk_cfg registers within 0.010 ns (slow) and
0.078 ns (fast) of the core registers, and the estimator's capture
registers at +0.412 / +0.178 ns. Setup after the tree was -1.27 ns, all of
it on ``scan_en`` into the channels, which the flow timed against clk_core;
the flow constraints now give those paths four periods, as scan_en only
changes in shift.

Global routing of the top then failed:

.. code-block:: text

   Metal3     130700   88991   68.09%   1 / 1 / 5098
   Total      645097  325735   50.49%   4 / 5 / 6092

Every overflow lay over the channels, on rows of their pins. The channel's
abstract covered its pins with its Metal3 obstruction, so the router reached
them across the block. The pins now run from the die edge to the core edge
and the obstruction on Metal3 stops where they begin.

From these areas the outline becomes 1,290.72 x 926.10 um (51.9% expected at
routing) and the die 2,891.52 x 1,927.80 um, as the specification's floorplan
section derives. DRC of the channel (the kit's extra rules) was still running
when this was written; the top was not routed, so it has no sign-off run.

=========================  =================  ==============================
Figure                     r04 (placed)       r05
=========================  =================  ==============================
Channel WNS (ns)           0.000              +0.116 at global route
Channel utilization        46.6% placed       50.5% routed
Channel sign-off           not run            22 checks pass, 2 fail
Top                        -0.10 ns placed    global route overflow 6,092
=========================  =================  ==============================

.. image:: r05_channel_routed.png
.. image:: r05_top_grt.png
