=====================================================================
r26: release 1.2's third clean run (channel signed off, top failed)
=====================================================================

Commit f995f02, ``make signoff VARIANT=r26 SIGNOFF_OUT=build/signoff/r26``
on a clean clone, with the fixes of record *r24*: the top's clock leaf
reach, a tree that may take ``sg13g2_buf_8``, the delay stages behind the
driver of the channels' trunk, and the antenna ECO at both levels (after the
timing ECO stage), mapping markers inside a channel through its database and
repairing with the router's diodes.

The tool's lines (excerpt)::

   SIGNOFF PASS mcc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 115 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst
           u_regfile/g_channel[2].u_delay_gate/u_cell/GATE 2.922 ns (at most 2.507),
           u_regfile/_3385_/Y 2.917 ns (at most 2.507)
   SIGNOFF FAIL mcc_top (not signed off): 28 passed; failed: electrical
   SIGNOFF PASS mcc_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL mcc_top (not signed off): 29 passed; failed: electrical

The first two are the whole runs, the last two the ``--release`` runs; the
mutant proofs passed at both levels under ``--release``. The top's clocks
item passed (worst clock pin slew 130 ps at the typical corner, against 241
ps in r24) and so did its antenna item.

========================  =========  =========  =========  ============
Figure                    r17 (1.1)  r24        r26        Target
========================  =========  =========  =========  ============
Block power (mW)          192.5      121.82     122.51     at most 173.0
Channel power (mW)        40.50      25.775     25.778     at most 30.0
Top's own power (mW)      30.52      18.72      19.40      plan 21.4
  top clock network                  6.56       7.30
Channel setup (ns)        +0.166     +0.061     +0.041     at least +0.050
Channel hold (ns)         +0.049     +0.038     +0.038     at least +0.020
Top setup (ns)            +0.076     +0.098     +0.192     at least +0.050
Top hold (ns)             +0.055     +0.030     +0.029     at least +0.020
Top skew (sign-off, ns)              0.928      0.711
Channel cell area (um2)   463,601    453,497    453,524    at most 463,601
Top cell area (um2)       368,936    357,408    355,798    at most 368,936
========================  =========  =========  =========  ============

The top's clock network took 0.74 mW more than r24's, for the 95 leaf-reach
buffers and the ``sg13g2_buf_8`` stages of its tree.

What failed and why
===================

Electrical, at the top: ``u_regfile/_3385_``, an ``sg13g2_o21ai_1`` (the
function's only size), drives 897 um of wire to the enable of
``g_channel[2]``'s delay clock gate, 500 um away. The timing ECO stage found
it (2.88 ns against 2.51 ns) and stopped there: it only sizes drivers up.
Fix (commit 79aaa29): a driver with no stronger size gets an
``sg13g2_buf_4`` beside it that takes over its loads.

Channel setup +0.041 ns, under the +0.050 ns target though sign-off passes
at 0: the channel's antenna ECO (12 gate areas at 180 or more, 5 diodes)
ran after the timing ECO stage, and its diodes and new routes cost 0.019 ns
on the worst path, ``u_nco/sine[14]`` to ``u_mixer/product_sum[94]``, which
the timing stage had left at +0.061 ns in r24. Fix (79aaa29): the
antenna ECO runs first, on the routed level, and the timing ECO stage then
repairs against an extraction that includes its diodes.

The antenna ECO at the top flagged 36 gate areas in its first round (none
at 200 or more, none inside a channel) and 6 in its second.

Worst paths
===========

``make worst-paths VARIANT=r26 SIGNOFF_OUT=build/signoff/r26`` on the
clone, the functional mode's worst over its corners (global route: the
flow's own timing on ``5_1_grt.odb``; routed: sign-off's extraction of the
routed level before the timing ECO stage; sign-off: the signed database):

.. code-block:: text

   mcc_channel
   - global route, setup: +0.172 ns, u_control/phase[0] to u_farrow/g_rail[1].sum_reg[18]
   - global route, hold:  +0.050 ns, u_mixer/out_q[0] to out_q[0]
   - routed, setup:       +0.059 ns, u_nco/cosine[14] to u_mixer/product_sum[17] (slow)
   - routed, hold:        +0.029 ns, u_farrow/g_rail[0].h1[0] to u_farrow/g_rail[0].centre[0] (fast)
   - sign-off, setup:     +0.041 ns, u_nco/sine[14] to u_mixer/product_sum[94] (slow)
   - sign-off, hold:      +0.038 ns, u_farrow/g_rail[0].d3[0] to u_farrow/g_rail[0].centre[2] (fast)
   mcc_top
   - global route, setup: -0.020 ns, u_estimator/offset[1] to u_estimator/loop_error[10]
   - global route, hold:  +0.017 ns, u_regfile/lock_window[12] to u_estimator/window_high[12]
   - routed, setup:       -0.160 ns, u_estimator/count[22] to u_estimator/in_window (slow)
   - routed, hold:        +0.046 ns, scan_in[17] to u_ingress/port_data[27] (fast)
   - sign-off, setup:     +0.192 ns, u_estimator/count[1] to u_estimator/marker_mu[41] (slow)
   - sign-off, hold:      +0.046 ns, scan_in[17] to u_ingress/port_data[27] (fast)

The channel's flow reads its routed worst path 0.11 ns better than sign-off
does; the top's, 0.14 ns better (the report's -0.020 ns at global route
against sign-off's -0.160 ns before the ECO stage), against 0.9 ns in r14;
the timing ECO stage, on sign-off's extraction, closes the rest. Not
explained: the global route stage's own repair log of the top ended at
+0.122 ns, where this report, on the same database and constraints, reads
-0.020 ns.

Power before and after
======================

``make power-breakdown`` on r26's sign-off power steps (typical corner, the
bench's workload, as sign-off's power item), against release 1.1's run r17
(record *r18: where release 1.1's power goes*) and the plan's predictions
(*Turracher-MCC design specification*, section *Power*, fixes P1 to P6).
Power in mW.

Channel, by unit:

============  =========  ==========  =====  ======  =====================
Unit          r17 (1.1)  Plan fix    r26    Change  Main change
============  =========  ==========  =====  ======  =====================
(glue)        12.81      P1 -8.4     2.81   -10.00  clock tree
u_mixer       5.65       P5 -0.4     5.81   +0.16   clock network +0.51
u_nco         5.47       P4 -0.4     4.81   -0.66   SRAM -0.32, registers
u_farrow      5.40       (P1)        4.27   -1.13   clock network -1.05
u_hb1         4.84       P2 -2.5     2.73   -2.11   registers -2.29
u_hb2         4.16       P3 -1.1     3.20   -0.96   registers -1.23
u_delay_line  1.97                   1.97   0.00
u_control     0.18                   0.18   0.00
Total         40.50      27.7        25.78  -14.72
============  =========  ==========  =====  ======  =====================

Channel, by group: clock network 14.00 to 4.35, registers 12.92 to 8.73,
combinational 9.01 to 8.45, SRAM 4.57 to 4.25. The clock network moved from
the common tree into the gated units (the mixer's, HB1's and HB2's leaves
below their gates now count with them), so the units' rows read the net
effect of P1 with their own fix.

Top, its own power by unit:

============  =========  ==========  =====  ======
Unit          r17 (1.1)  Plan fix    r26    Change
============  =========  ==========  =====  ======
(glue)        14.75      P1 -7.4     6.98   -7.77
u_estimator   6.11       (P6)        5.09   -1.02
u_loop        3.87       (P6)        3.05   -0.82
u_combiner    1.94                   1.94   0.00
u_ingress     1.34                   1.34   0.00
u_regfile     1.30       (P6)        0.29   -1.01
u_transfer    0.52       (P6)        0.27   -0.25
Total own     30.52      21.4        19.40  -11.12
============  =========  ==========  =====  ======

P6 as a whole was predicted at -1.7 mW and gave -3.10 mW. The top's clock
network read 7.30 mW (r24, before the leaf-reach buffers and the
``sg13g2_buf_8`` stages: 6.56 mW), against 15.23 mW in r17. The block:
192.53 to 122.51 mW, against the plan's 132 mW and the 173.0 mW goal.

Own checks
==========

``check-antenna`` (stricter deck, top's GDS with the channels merged): no
marker. ``check-clocks``: passed at both corners; at the slow corner the
block's skew 0.729 ns (limit 0.800), insertion from ``clk_core`` 4.308 ns
(limit 5.100), ``clk_cfg`` against ``clk_core`` +0.009 ns, the estimator's
capture registers at worst +0.102 ns from plan (limit 0.150).
``check-scan``, ``check-xprop``, the floorplan (channel utilization 51.1%),
the hold-buffer share (channel 0.71%, top 1.52%) and ``check-handoff``
(every level, mode and corner within 0.05 ps of sign-off) passed; the
hand-off set marks the top's sign-off as FAIL. Flat timing passed its own
limits but missed the release's targets in two places: setup +0.046 ns
(each channel's ``u_nco/sine[14]`` to ``u_mixer/product_sum[94]``, the
channel's own worst, from its antenna ECO) and shift-mode hold +0.006 ns at
the fast corner (``s_axil_awaddr[9]`` to ``u_transfer/table_address[7]``,
+0.029 ns at the top's own sign-off; the flat session times the AXI inputs
from the mean ``scan_clk`` arrival over the channels' registers too).
Commit 364787a lets the top's shift-mode hold repair keep 0.06 ns; it has
not run yet.

Mutant survivors listed by the tool under ``--release`` (weaknesses of the
locked bench, listed and not removed): in the channel ``freq`` never reset,
``u_control.locked`` stuck at 1 in the delay line's marker logic,
``u_hb1.out_valid`` never reset, a constant bit in ``marker_valid``'s reset;
at the top ``u_channel1.u_nco.read_delay[3]`` stuck at 1,
``u_channel0.u_control.u_reset.second_stage_n`` stuck at 1,
``u_regfile.read_accept`` stuck at 1 in ``s_axil_rresp``'s logic,
``!enable`` stuck at 1 in ``u_channel3.u_nco.access_pending`` and
``phase == 2'd0`` stuck at 1 in ``u_channel3.u_delay_line.period_marker``.

Reports on r26's GDS
====================

``make drc-extra`` on the channel's GDS (record
``runs/r26_drc_extra_channel.rst``): 1,536 markers, all
``metal1_pin_Offgrid`` inside the kit's SRAM macros, as in r14; it took
28 minutes. ``make density-report`` on the top's GDS with the channels
merged (``runs/r26_density.rst``): the same 13 rules as r14's below or
above their limit, the block's own shapes within 0.5 points of r14's (for
example global Metal1 25.7% against 26.0%, Metal2 12.7% against 12.5%,
limit 35%), so the chip's fill must still cover the block. The top's
``make drc-extra`` was started on r26's GDS at 23:35 and had not ended when
this record was written.

The layout picture (``make block-picture``) is ``runs/r26_block_gds.png``.

Run r27
=======

Commit 79aaa29 (the antenna ECO ahead of the timing ECO stage, and a buffer
for a driver with no stronger size), ``make signoff VARIANT=r27`` on a clean
clone, was still in the top's antenna ECO when this record was written. Its
channel had been through both: the channel's antenna ECO flagged the same 12
gate areas as r26's and put 5 diodes; then the timing ECO stage read setup
+0.041 ns and hold +0.028 ns on sign-off's extraction of that database, and
+0.060 and +0.038 ns after its repair (``6_eco.log``). No sign-off of r27 ran.
Commit 364787a (the top's shift hold margin) is not in r27.
