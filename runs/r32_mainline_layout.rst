=======================================================
r32: the mainline laid out with its ECO and check fixes
=======================================================

Run r32 is ``make signoff VARIANT=r32 SIGNOFF_OUT=build/signoff/r32`` on a
clean clone of commit d84cdd6, 05:36 to 08:49 without a stop (wall clock,
15 cores). It is the mainline's last complete run and the source of the
hand-off set and of the figures in the README and the integration notes. It
is not a signed-off run: the channel misses release 1.2's cell-area goal.

What changed
============

r32 has r31's RTL, constraints and flow up to each level's timing ECO, and
three later commits:

- 9f78287: the timing ECO's functional session reads the extracted
  parasitics before the constraints, so that the port budgets count from
  the extracted ``clk_cfg`` mean.
- baf13d4: the top's ECO result gets a second antenna pass, for the cells
  that the timing stage adds.
- b202d14: the clock check takes each scheduled register back by its
  planned offset when it measures insertion, as the insertion target says.

The channel's flow repeated r31's at the fixed thread count: the same
globally routed database (by checksum), the same antenna ECO (4 diodes) and
the same timing ECO (setup -0.0006 to +0.0873 ns). The top's flow and its
first antenna pass (30 diodes) also repeated r31's.

.. code-block:: text

   channel ECO:     eco: before, setup -0.0006 ns, hold 0.0400 ns, 0 slew or capacitance violations
                    eco: after repair, setup 0.0873 ns, hold 0.0400 ns
                    eco: 2 cells new, resized or moved, 4 nets rerouted
   top ECO:         eco: shift mode, hold -0.0013 ns
                    eco: shift mode after repair, hold 0.0609 ns
                    eco: shift repair replayed, setup 0.0611 ns, hold 0.0325 ns
                    eco: after repair, setup 0.1140 ns, hold 0.0325 ns
                    eco: 12 cells new, resized or moved, 24 nets rerouted
   top antenna 2:   antenna eco: eco_antenna_late_1_1 on s_axil_awaddr[15] at hold5547/A
                    antenna eco: 1 diodes, 1 nets rerouted
                    round 2: 0 diodes

With the parasitics read first, the replay of the shift-mode hold patch
read +0.061 ns, and the ECO sized that path to +0.114 ns; r31's ECO had
read it at +0.110 ns and left it, and sign-off then read +0.042 ns. The
second antenna pass put one diode at the input of ``hold5547``, the delay
cell that r31's stricter deck had flagged at 200.1.

Results
=======

.. code-block:: text

   channel, whole:   SIGNOFF OPEN mcc_channel (not signed off): 27 passed; open: goals
                       fail cell_area_um2: 4.7597e+05 (at most 4.636e+05)
   channel, release: SIGNOFF FAIL mcc_channel (not signed off): 28 passed; failed: goals
   top, whole:       SIGNOFF OPEN mcc_top (not signed off): 28 passed; open: levels
   top, release:     SIGNOFF FAIL mcc_top (not signed off): 29 passed; failed: levels

Every item but the channel's cell-area goal passed at both levels, whole and
under ``--release``; the top's ``levels`` item reads the channel's verdict.
Mutants passed in both release runs.

=============================  ===================  ===================
Figure                         r31 (220a936)        r32 (d84cdd6)
=============================  ===================  ===================
Channel setup / hold           +0.089 / +0.040 ns   +0.089 / +0.040 ns
Top setup / hold               +0.042 / +0.031 ns   +0.120 / +0.028 ns
Flat func setup (slow)         +0.042 ns            +0.094 ns
Flat hold, fast, func / shift  +0.031 / +0.033 ns   +0.028 / +0.031 ns
Channel cell area              475,966 um2          475,966 um2
Top cell area                  357,310 um2          357,317 um2
Channel utilization, routed    53.6%                53.6%
Channel skew, slow / fast      0.526 / 0.223 ns     0.526 / 0.223 ns
Block skew, slow / fast        0.679 / 0.300 ns     0.683 / 0.301 ns
Channel insertion, slow        2.714 ns (old check) 2.512 ns
Channel pin match, slow        0.089 ns             0.089 ns
Estimator captures, slow/fast  +0.086 / -0.060 ns   +0.087 / -0.059 ns
Block power, typical           124.54 mW            124.54 mW (channel 26.315 mW)
Hold-buffer share              0.60% / 1.63%        0.60% / 1.63%
Stricter antenna deck          one gate at 200.1    no marker
=============================  ===================  ===================

Own checks
==========

.. code-block:: text

   PASS antenna: no marker of the stricter deck
   PASS scan shift
   PASS xprop
   PASS channel utilization, core less SRAMs and halos: 53.6% (goal 52%) (limit 50.0 to 54.0%)
   PASS plain channel between u_channel0 and u_channel1: 37.80 um (limit 0 to 40.00 um)
   PASS mcc_channel hold buffer share: 0.60% (limit under 8.0%)
   PASS mcc_top hold buffer share: 1.63% (limit under 8.0%)
   PASS slow skew in u_channel0, 2815 registers: 0.526 ns (limit 0.600 ns)
   PASS slow skew across the block, 13975 registers: 0.683 ns (limit 0.800 ns)
   PASS slow insertion in u_channel0 from u_channel0_clock_buffer/X: 2.512 ns (driver output at 1.612 ns, first cells inside at 1.632 ns) (limit 2.700 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.089 ns (1.632, 1.562, 1.560, 1.543) (limit 0.150 ns)
   PASS slow offsets of top estimator capture, 68 pins, worst against plan: +0.087 ns (limit +-0.150 ns)
   PASS fast offsets of top estimator capture, 68 pins, worst against plan: -0.059 ns (limit +-0.150 ns)
   PASS fast offsets of u_channel0 SRAM A_CLK, 3 pins, worst against plan: +0.111 ns (limit +-0.150 ns)
   clocks: all figures passed
   PASS func setup slow: WNS 0.094 ns, TNS 0.000 ns, 0 failing endpoints (limit WNS >= 0.000 ns)
   PASS func hold fast: WNS 0.028 ns, TNS 0.000 ns, 0 failing endpoints (limit WNS >= 0.000 ns)
   PASS shift setup slow: WNS 4.623 ns, TNS 0.000 ns, 0 failing endpoints (limit WNS >= 0.000 ns)
   PASS shift hold fast: WNS 0.031 ns, TNS 0.000 ns, 0 failing endpoints (limit WNS >= 0.000 ns)
   PASS mcc_channel liberty: 390 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   PASS mcc_top liberty: 361 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   check-handoff: 12 sessions passed
   spare list: 22 clusters (mcc_channel), 13 clusters (mcc_top)

Every own check in ``make signoff`` passed. The flat functional setup path
is the channel's reset synchroniser to a half-band history register
(``u_channel0/u_control/u_reset/first_stage_n`` to
``u_channel0/u_hb2/g_rail[0].history[21]``). The spare lists are those of
r31, line for line. The hand-off set is listed with checksums in
``runs/r32_handoff_manifest.tsv``, and the skew schedule is
``runs/r32_skew_schedule.rst``.

``make worst-paths`` on r32:

.. code-block:: text

   mcc_channel  global route, setup: +0.208 ns, u_hb2/out_q[15]$_DFFE_PN0P_/Q to u_mixer/product_sum[86]$_DFF_PN0_/D (flow corners)
                routed, setup: -0.001 ns, u_hb2/out_q[15]$_DFFE_PN0P_ to u_mixer/product_sum[86]$_DFF_PN0_ (slow_1p08V_125C)
                sign-off, setup: +0.089 ns, u_nco/sine[4]$_DFF_PN0_ to u_mixer/product_sum[86]$_DFF_PN0_ (slow_1p08V_125C)
                sign-off, hold: +0.040 ns, u_delay_line/write_block[5]$_DFFE_PN0P_ to u_delay_line/ram_address[9]$_DFFE_PN0P_ (fast_1p32V_m40C)
   mcc_top      global route, setup: +0.033 ns, s_axil_araddr[14] to u_regfile/s_axil_rdata[27]$_SDFFE_PN0P_/D (flow corners)
                routed, setup: +0.114 ns, u_estimator/offset[2]$_DFF_P_ to u_estimator/loop_error[113]$_SDFFE_PN0P_ (slow_1p08V_125C)
                sign-off, setup: +0.120 ns, u_estimator/offset[2]$_DFF_P_ to u_estimator/loop_error[113]$_SDFFE_PN0P_ (slow_1p08V_125C)
                sign-off, hold: +0.028 ns, u_regfile/lock_window[16]$_SDFFE_PN0P_ to u_estimator/window_high[16]$_DFF_P_ (fast_1p32V_m40C)

Reports for chip integration
============================

``make drc-extra`` on the channel's GDS (``runs/r32_drc_extra_channel.rst``,
35 minutes at four parts): 1,536 markers, all ``metal1_pin_Offgrid`` inside
the kit's SRAMs, as in r14 and r26. ``make density-report`` on the block's
GDS with the channels merged (``runs/r32_density.rst``): the same 13 rules
below their limits as in r14 and r26, since the block carries no fill.
``make drc-extra`` on the top's GDS with the channels merged (the hand-off
GDS, by checksum; ``runs/r32_drc_extra_top.rst``, 08:28 to 10:01 at four
parts): 6,144 markers, all ``metal1_pin_Offgrid`` inside the kit's SRAMs,
as in r14. The channel's ran beside the top's flow, and the top's after
the top's release sign-off run had ended.

What stays open
===============

The channel's cell area, 475,966 um2, is over release 1.2's goal of
release 1.1's 463,601 um2 by 12,365 um2. The goal belongs to the deferred
power work; the marker store and the second marker slot are the gap. It is
the only item that keeps either level from SIGNOFF PASS, and
``signoff/pending`` lists it with the top's ``levels`` item that follows
from it.
