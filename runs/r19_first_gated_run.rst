=============================================================
r19 to r21: first full runs of the gated RTL (not signed off)
=============================================================

r19 was the first ``make signoff`` run of release 1.2's RTL (commit b1d2c11:
channel gates P2 to P5, top gates P6, buffer tree P1, spare cells), on a
clean clone with ``make signoff VARIANT=r19 SIGNOFF_OUT=build/signoff/r19``.
It built both levels to GDS through their ECO stages and ran sign-off, but
failed. Its databases and logs were on a machine that has since been
replaced, so the figures below are those read from its sign-off output at
the time; no report excerpt could be kept beyond them.

Power and timing of r19
=======================

Sign-off's ``power_mw`` at the typical corner on each level's workload, the
same activity and corner as release 1.1's run r17 (record *r18: release
1.1's power by unit, and register loads*), against r17 and against the
plan's design target (*Turracher-MCC design specification*, section *Power*):

========================  =========  =========  ============  =====================
Figure                    r17 (1.1)  r19        Plan target   Goal (sign-off toml)
========================  =========  =========  ============  =====================
Channel power             40.50 mW   25.50 mW   27.7 mW       30.0 mW
  clock network           14.00      4.13
  registers                          8.65
  combinational                      8.47
  SRAM and macro                     4.25
Top's own power           30.52 mW   17.9 mW    21.4 mW
Block power (top report)  192.5 mW   119.94 mW  132 mW        173.0 mW
Channel cell area         463,601    454,498    no higher     463,601 um2
Top cell area             368,936    349,869    no higher     368,936 um2
Channel setup / hold      +0.166 /   +0.074 /                 +0.050 / +0.020 ns
                          +0.049     +0.045
Top setup / hold          +0.076 /   +0.249 /                 +0.050 / +0.020 ns
                          +0.055     +0.049
========================  =========  =========  ============  =====================

The channel's clock tree, at 4.13 mW against r17's 14.00 mW, gave most of
the saving, as trial t18 had measured (5.91 mW on r17's placed channel
before the gates). The top's five goals passed in r19's sign-off.

Failures
========

- ``structure`` and ``constrained`` at both levels: the spare flops' and
  clock gates' clock pins were left undriven. Their pins are of the clock
  type, which the spare script's input filter skipped. Fixed in commit
  6b1ec43; the script now stops on any spare input left open.
- ``grid`` and ``ir`` at both levels: every spare cell's VDD and VSS pins were
  unconnected, because the level's global connections had been applied
  before the spares existed. Fixed by a ``global_connect`` after insertion
  (commit ec63b14), and, after r21, by marking the spares do-not-touch only
  after it, since ``global_connect`` skips do-not-touch cells.
- ``clocks`` at the top: 37 register clock pins behind the estimator's and
  the loop's gates were over the 150 ps clock slew limit at the typical
  corner, up to 338 ps, on leaf nets such as
  ``clknet_5_30_0_u_loop/multiplier_clock``. The tree builder sizes each
  leaf for its own load. Fix: ``clock_slew_repair`` in
  ``flow/scripts/clock_schedule.tcl``, run after the tree and again after
  the scheduled offsets at both levels, sizes up a clock driver whose worst
  load passes 160 ps at the slow corner with the placement parasitics, or
  puts an ``sg13g2_buf_8`` ahead of a gate's loads (``CLOCK_SLEW_LIMIT`` in
  ``flow/common.mk``). Its first test in a full run is r22.
- ``levels`` failed as a consequence of the channel's failures.

r20 (commit 6b1ec43) was started with the clock pins fixed but not the
supplies or the slew; it was lost with the machine and is superseded.
r21 (commit ec63b14) stopped in the channel's global placement on the new
supply check: ``spare_22_tie_3/VDD is off its supply``, since
``global_connect`` had skipped every spare already marked do-not-touch
(``ODB-0383``). On r21's placed channel the fixed script (commit after
ec63b14) joined all 21 clusters to the rails. r22 is the next full run.
