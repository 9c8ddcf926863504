=====================================================================
r24: release 1.2's second clean run (channel signed off, top failed)
=====================================================================

Commit 60d7599, ``make signoff VARIANT=r24 SIGNOFF_OUT=build/signoff/r24``
on a clean clone. Both levels were built to GDS through their ECO stages and
every step of ``make signoff`` ran. The channel gave SIGNOFF PASS whole and
under ``--release``; the top failed both on two items, and four of the
project's own checks failed. The run took 1 hour 51 minutes to the end of the
hand-off views.

The tool's lines (excerpt)::

   SIGNOFF PASS mcc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  antenna      0 of 1 items passed, 22 s
           fail nets: 1 nets break an antenna rule: net4923 on Metal4 at
           u_regfile/u_ki_gate/u_cell/SCE (ratio 204.66, at most 200.00)
   FAIL  clocks       11 of 13 items passed, 243 s
           fail slew/func/typ_1p20V_25C: 240.86 ps (at most 150),
           u_loop/multiplier[4]$_DFF_P_/CLK; 20 of 2779 pins over
   SIGNOFF FAIL mcc_top (not signed off): 27 passed; failed: antenna, clocks
   SIGNOFF PASS mcc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL mcc_top (not signed off): 28 passed; failed: antenna, clocks

The first two lines are the whole runs, the last two the ``--release`` runs.
The mutant proofs passed at both levels in the release runs.

Figures of the top's whole run: ``power_mw`` 121.82 (the four channels at
25.775 mW each from their own run, 103.10 mW; the top's own 18.72 mW, of it
clock network 6.56, registers 10.47, combinational 1.69), setup +0.098 ns,
hold +0.030 ns (shift, fast corner). The block's power is under the 173.0 mW
goal, but from a run that failed sign-off.

Own checks that failed
======================

``check-antenna`` (the stricter deck on the top's GDS, channels merged):
markers on three gates.

- ``u_channel1/hold2687``, pin A (from the channel pin ``table_write``), ratio
  226.4: the antenna ECO had put its diode on the channel pin nearest the
  marker, ``table_address[6]``, not on the gate's.
- ``u_regfile/u_ki_gate/u_cell``, pin SCE, ratio 205.6: net4923, rerouted by
  the antenna ECO for another of its gates; the net of sign-off's failed
  antenna item.
- ``spare_9_flop_0``, pin CLK, in the channel, ratio 201.0: a spare flop hung
  by the tree builder on a trunk net 247 um away; the channel had no antenna
  ECO.

``check-clocks``, at the slow corner: skew across the block 1.526 ns (limit
0.800), insertion from ``clk_core`` 5.379 ns (limit 5.100), mean ``clk_cfg``
less mean ``clk_core`` -0.827 ns (limit 0.800), estimator capture registers
up to +0.261 ns from their scheduled offset (limit 0.150). The fast corner
passed. The channel's own figures passed (skew 0.432 ns, insertion 2.691 ns
against 2.700).

``check-scan``, ``check-xprop``, the floorplan, hold-buffer share (top
3.40%) and the hand-off read-back passed; the hand-off set was written but
marked the top's sign-off as FAIL.

Causes and fixes
================

Clock slew. The 20 pins over 150 ps are on leaves of the gated clocks at the
top. The tree builder's H-tree for a gated clock of a few dozen registers
spread over the top's register column ends in leaves whose driver sits, off
the macros, up to 810 um from its registers. On the worst one
(``clknet_5_31_0_u_loop/multiplier_clock``, an ``sg13g2_buf_8`` at
y = 975 um driving four registers at y = 1,436 to 1,561 um) the routed wire
is 1,179 um with 36 vias and 0.206 pF; the driver's output reads 90 ps and
the far registers 241 ps at the typical corner, where the slew repair after
the tree, on placement parasitics, had read under 160 ps at the slow corner.
Fix (commit 72df9ec): ``clock_leaf_reach`` puts every register more than
150 um from its leaf driver, with the other far registers within 100 um of
it, behind an ``sg13g2_buf_4`` at their centroid, ahead of the slew repair
(top only: the main tree's leaves reach at most 99 um, and the channel's
worst clock pin read 110 ps). On r24's placed top it added 93 buffers.

Antenna. Sign-off's item failed on a net that the antenna ECO had rerouted.
Fix (72df9ec): after its reroute the ECO runs the router's own diode repair
and routes again, up to three rounds; on a copy of r24's final top one round
with one diode cleared OpenROAD's check. The stricter deck's three gates
(commit f995f02): a marker inside a channel is mapped through the channel's
own routed database to the cell under it and the channel pins that feed it
(on r24's top: ``hold2687``, pin ``table_write``); the ECO runs at both
levels, in up to two rounds; on a flagged spare flop, whose signal inputs are
ties, the diode goes on its clock net.

Clock skew and insertion. The slew repair after the tree had put an
``sg13g2_buf_8`` (``clock_slew_2``) between the clock mux and all its loads,
the channels' trunk among them. The top's registers are then brought behind
the channels' registers by stages on the mux's net with the trunk kept ahead,
but the trunk was no longer on that net, so the stages went ahead of
``clock_slew_2`` and the channel clock pins moved with the top's registers
(2.535 ns at the slow corner with placement parasitics, against 1.468 ns
before). Fix (f995f02): the stages go on the net that drives the trunk. On
r24's placed top, the tree step then left the channel clock pins at
1.441 to 1.448 ns and the top's registers at the channels' mean.

Capture offsets. The capture registers of carrier 0 sit on a branch of the
top's ``sg13g2_buf_4`` trunk whose routed stages read 0.27 to 0.30 ns against
0.17 to 0.23 ns on other branches. Fix (f995f02): the top's tree may also
take ``sg13g2_buf_8``. Whether this brings them within 0.150 ns is for the
next run to show.

With the fixes the tree step and global route were run again on r24's placed
top (variant t24): setup +0.122 ns and hold +0.015 ns after the global route
stage's repair, against +0.102 and +0.031 ns in r24.

A run of commit 72df9ec (r25), started once sign-off's two items had
failed, was stopped within minutes when the own checks above failed too;
r26 takes all the fixes.
