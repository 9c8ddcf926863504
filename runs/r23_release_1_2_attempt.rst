====================================================================
r23: release 1.2's first clean run (channel signed off, top stopped)
====================================================================

Commit 031df55, ``make signoff VARIANT=r23 SIGNOFF_OUT=build/signoff/r23``
on a clean clone. The channel was built to GDS through its timing ECO stage
and the top to GDS through its timing ECO stage; the run then stopped in the
top's antenna ECO, so ``make signoff`` did not reach sign-off. The channel's
sign-off was then run by hand on the channel's ECO database, with the same
command that ``make signoff`` gives it:

.. code-block:: text

   signoff run signoff/mcc_channel.toml -D variant=r23_eco -j 8 --record \
       --out build/signoff/r23/mcc_channel

Not run: the channel's ``--release`` run, the top's sign-off (whole and
``--release``), the project's own checks, ``make power-breakdown`` for the
top, the hand-off views, ``make drc-extra`` and ``make density-report``.

Channel sign-off
================

The tool's lines (excerpt)::

   PASS  slack        42 of 42 items passed, 39 s
   PASS  clocks       10 of 10 items passed, 73 s
   PASS  power        3 of 3 items passed, 112 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  ir           2 of 2 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 240 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles=10767 synth_cells=31179 die_area_um2=1.1938e+06
     core_area_um2=1.1753e+06 cell_area_um2=4.535e+05 wire_length_um=1.1202e+06
     power_mw=25.775 period_ns=8.138 setup_slack_ns=0.06053
     hold_slack_ns=0.037896 timed_endpoints=15276 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS mcc_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Mutants: four survivors, listed by the tool (``freq`` never reset,
``u_control.locked`` stuck at 1 in the delay line's marker logic,
``u_hb1.out_valid`` never reset, a constant bit in ``marker_valid``'s
reset); each is a weakness of the bench, listed here and not removed.

========================  =========  =========  ===========  ============
Channel                   r17 (1.1)  r19        r23          Target
========================  =========  =========  ===========  ============
Power (mW)                40.50      25.50      25.775       at most 30.0
  clock network           14.00      4.13       4.35
  registers                          8.65       8.73
  combinational                      8.47       8.45
  SRAM and macro                     4.25       4.25
Cell area (um2)           463,601    454,498    453,500      at most 463,601
Setup (ns)                +0.166     +0.074     +0.061       at least +0.050
Hold (ns)                 +0.049     +0.045     +0.038       at least +0.020
========================  =========  =========  ===========  ============

Power by unit (``checks/static/power_breakdown.py`` on r23's channel power
output), against the plan's prediction of 27.7 mW:

============  =============  =========  =============  ==========  =====
Unit          Clock network  Registers  Combinational  SRAM/macro  Total
============  =============  =========  =============  ==========  =====
u_mixer                0.51       1.68           3.62        0.00   5.81
u_nco                  0.01       1.10           0.24        3.46   4.81
u_farrow               0.86       1.67           1.74        0.00   4.27
u_hb2                  0.49       1.61           1.10        0.00   3.20
(glue)                 1.97       0.40           0.43        0.00   2.80
u_hb1                  0.40       1.23           1.10        0.00   2.73
u_delay_line           0.11       0.86           0.21        0.79   1.97
u_control              0.00       0.18           0.00        0.00   0.18
Total                  4.35       8.73           8.45        4.25  25.77
============  =============  =========  =============  ==========  =====

The clock network is 452 leaf cells (331 ``sg13g2_buf_4``, 113
``sg13g2_buf_8``, 8 ``sg13g2_buf_2``, 2.50 mW) and 279 trunk cells
(1.70 mW), with 14 gates at 0.07 mW.

Clock slew repair
=================

From the flow's log of r23: at the channel, after the tree, the worst clock
load read 0.228 ns at the slow corner with placement parasitics; six drivers
were sized up, to 0.151 ns, and none needed it after the scheduled offsets.
At the top, the worst was 0.308 ns; 14 drivers were sized up and 3
``sg13g2_buf_8`` added, to 0.181 ns after four rounds (one driver stayed
over 0.160 ns), and 0.158 ns after the scheduled offsets. Sign-off's clocks
check of the channel passed; the top's was not run.

Where the top stopped
=====================

The stricter antenna deck flagged 52 gate areas in the top's GDS, two of
them at 226.4 (over the 220 that may stand) at (1262.06, 590.27) and
(1262.06, 592.24), inside ``u_channel1``, 13 um from its east edge. The
antenna ECO looked for a standard cell under each marker and stopped
(``antenna eco: no standard cell under the marker``). The gate is the
channel's; its net reaches it through a channel input pin, so commit 86bad0c
puts a diode on the top's side of the channel input pin nearest such a
marker. It has not run yet: whether a second diode there brings the deck's
ratio under 220 is open.

A rerun of ``make levels`` on the same clone after pulling that fix began by
rebuilding the channel's ECO stage, which would have replaced the database
just signed off, and was stopped.
