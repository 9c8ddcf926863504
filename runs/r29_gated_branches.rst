=====================================================
r29: gated branches lifted to the free registers
=====================================================

Run r29 is ``make signoff VARIANT=r29 SIGNOFF_OUT=build/signoff/r29`` on a
clean clone of commit 51ac162, 16:49 to 19:10 on 15 cores (2 h 20 min
wall clock, the top's stricter antenna rounds and sign-off runs most of
it). It is not a signed-off run. It decided the channel's clock balance
that run r30 carries.

What changed
============

The RTL and bench are r28's. Three flow changes answer r28's misses:

- The channel's gated branches were lifted to the free registers' mean by
  stages at each gate's output. On r28's tree the tree builder had left the
  half-bands', the mixer's, the Farrow step's and the marker store's
  branches at 2.00 to 2.10 ns (slow corner, placement parasitics) against
  2.41 ns for the free registers, and r28's skew read 0.624 ns.
- The scheduled late pins (the channel's loop inputs, the top's estimator
  captures) get stages leaf net by leaf net until each net reaches its
  offset, where r28 judged the pins' mean and left carrier 0's
  ``capture_mu[14]`` and ``[15]`` at +0.664 ns against +0.40 ns.
- The timing ECO's setup margin rose from 0.05 to 0.07 ns, since r28's
  channel was repaired to +0.05 ns and signed off at +0.046 ns.

Results
=======

.. code-block:: text

   channel, whole:   SIGNOFF OPEN mcc_channel (not signed off): 27 passed; open: goals
                       fail cell_area_um2: 4.9169e+05 (at most 4.636e+05)
   channel, release: SIGNOFF FAIL mcc_channel (not signed off): 28 passed; failed: goals
   top, whole:       SIGNOFF OPEN mcc_top (not signed off): 28 passed; open: levels
   top, release:     SIGNOFF FAIL mcc_top (not signed off): 29 passed; failed: levels
   channel ECO:      eco: before, setup 0.0582 ns, hold 0.0333 ns, 0 slew or capacitance violations
                     eco: after repair, setup 0.1378 ns, hold 0.0333 ns
   top ECO:          eco: before, setup 0.2445 ns, hold 0.0418 ns, 0 slew or capacitance violations
                     eco: after repair, setup 0.2445 ns, hold 0.0544 ns

The top's slack run ahead of its ECO read one shift-mode hold miss at the
fast corner (``in_data[7]`` to ``u_ingress/port_data[7]``, -0.0004 ns),
which the ECO's shift step repaired; the top's sign-off passed slack.

=============================  ===================  ===================
Figure                         r28 (124c068)        r29 (51ac162)
=============================  ===================  ===================
Channel setup / hold           +0.046 / +0.036 ns   +0.137 / +0.034 ns
Top setup / hold               +0.085 / +0.053 ns   +0.218 / +0.054 ns
Flat setup / hold (fast)       +0.051 / +0.018 ns   +0.142 / +0.033 ns (func), +0.029 ns (shift)
Channel cell area              493,670 um2          491,692 um2
Top cell area                  357,490 um2          356,361 um2
Channel utilization, routed    55.6%                55.4%
Channel skew, slow             0.624 ns             0.448 ns
Channel insertion, slow        not read             2.826 ns
Channel pin match, slow        0.094 ns             0.157 ns
Estimator captures, slow       +0.264 ns off plan   +0.122 ns off plan
Block power, typical           131.44 mW            131.57 mW (channel 28.096 mW)
=============================  ===================  ===================

Own checks
==========

Stricter antenna deck, scan flush and four-state run passed; the hold
buffer share read 0.42% (channel) and 1.36% (top); the hand-off set was
made and ``make check-handoff`` passed its 12 sessions. ``make
check-static`` failed on:

.. code-block:: text

   FAIL channel utilization, core less SRAMs and halos: 55.4% (goal 52%) (limit 50.0 to 54.0%)
   PASS slow skew in u_channel0, 2810 registers: 0.448 ns (limit 0.600 ns)
   FAIL slow insertion in u_channel0 from u_channel0_clock_buffer/X: 2.826 ns (driver output at 1.618 ns, first cells inside at 1.649 ns) (limit 2.700 ns)
   FAIL slow channel clock pins at their first cells, max - min: 0.157 ns (1.649, 1.493, 1.523, 1.498) (limit 0.150 ns)
   PASS slow offsets of top estimator capture, 68 pins, worst against plan: +0.122 ns (limit +-0.150 ns)

Diagnosis
=========

Lifting every gated branch to 2.41 ns raised the channel's mean, and the
loop inputs, scheduled 0.40 ns after the mean, became its latest registers
at 2.826 ns from the pin. The tree builder had put ten delay buffers
(``delaybuf_77`` to ``delaybuf_86``, 1.06 ns) ahead of the free registers'
tree, so the fix is to bring the late branches down rather than the early
ones up: commit 984a297 balances to the gated registers' mean, removing
delay buffers that lead only to late branches. Its tree step on r29's
placement (a trial outside the run) removed three, brought the free
registers from 2.406 to 2.219 ns, spread the unscheduled registers from
1.919 to 2.389 ns and ended the loop inputs at 2.604 ns.

The channel clock pins' mismatch comes from the top's routing, not from
the channel: channel 0's branch has the same five ``sg13g2_buf_8``
repeaters at mirrored places as the other three, but the net from its
third repeater to its fourth was routed with 0.095 pF and 463 ohm in the
flow's extraction, against 0.019 to 0.022 pF and 140 to 223 ohm for its
three mirror images, a detour that made the next two stages 0.04 to 0.06 ns
slower (r28's mismatch was 0.094 ns). It was not repaired here.

Layout picture: ``runs/r29_block_gds.png``. The hand-off set's manifest
is ``runs/r29_handoff_manifest.tsv`` and its skew schedule
``runs/r29_skew_schedule.rst``.
