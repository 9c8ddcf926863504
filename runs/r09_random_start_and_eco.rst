======================================================
r09: random-start fix, ECO stage, channel signed off
======================================================

r08 left three open items: the gate-level runs of the top from a random
start, the channel's setup endpoint 4 ps short and the channel's mutant bar.
r09 is ``make signoff VARIANT=r09 SIGNOFF_OUT=build/signoff/r09``, started on
commit 347547c and stopped once the channel was routed; it was started again
on 1794607, which added the ECO stage and the channel's own bench, and took
the routed channel as it stood (no input of the channel's flow had changed).
The top's ECO below was run after it with its own make target.

Random start
============

The earlier diagnosis blamed the SRAM's output latch. A trace of channel 0
from a random start (Verilator, ``+verilator+rand+reset+2``) showed the
Farrow's output registers nonzero before any sample had entered its history:

.. code-block:: text

   c0 ph=1 shift=0 ... fo=271cd/271cd     (first locked cycle)
   c0 ph=0 shift=0 ... fo=13dc6/07062
   c0 ph=0 shift=0 ... fo=096a6/00e8d

The Farrow is cleared while the channel is unlocked, by an asynchronous
clear that can be low from power-up with no falling edge. Simulation applies
such a clear only on its edge or on a clock edge, and the Farrow's clock
gates were closed while unlocked, so its registers kept their power-up
values. Silicon holds them clear by level. The gates are now open while
unlocked, and the step gate, open whenever locked, is gone (347547c). All 12
bench runs pass from zeros, ones and three random starts, and sign-off's
gate-level runs pass at both levels (24 of 24 each).

Channel timing and the ECO stage
================================

The channel's setup repair margin went from 0.1 to 0.2 ns, since r07 lost
0.071 ns on its worst path between global route and extraction. r09's
channel met +0.209 ns at global route and +0.366 ns at sign-off.

``make channel-eco`` was written for the last violations: it runs sign-off's
slack check for its SPEFs, repairs against them, reroutes the touched nets
incrementally and leaves the flow's final report and GDS in the variant
``VARIANT_eco``. On r07's channel it resized one cell and rerouted two nets
(17 minutes in all):

.. code-block:: text

   eco: before, setup -0.0040 ns, hold 0.0372 ns
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: 1 cells new, resized or moved, 2 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   figures: period_ns=8.138 setup_slack_ns=0.163 hold_slack_ns=0.038285   (sign-off, r07_eco)

On r09's channel it found nothing to do and passed the database on.

Mutants
=======

The five survivors of r07 are out of reach of the top-level bench. The
interface specification now gives the channel's table port cycle by cycle,
with the outcome of a reset that meets a request, and ``tb/channel_tb.sv``
checks it at the channel's ports as an extra bench. It catches
``table_error`` stuck at 0 and the hold released one edge late: 27 of 30 in
the all-modules draw (25 by the top-level bench alone, which is what a
release would count) and 14 of 20 in control logic.

Results
=======

.. code-block:: text

   SIGNOFF PASS mcc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst u_regfile/_7088_/C 2.553 ns (at most 2.507)
   SIGNOFF FAIL mcc_top (not signed off): 29 passed; failed: electrical

The top's miss is one net of the register file: a ``sg13g2_nor3_1`` driving
475 um to three gates, which the flow's repair had passed with its own
parasitics. A first ECO on the top, with the resizer's ``repair_design``
ahead of the timing repair, fixed the slew but made things worse elsewhere:

.. code-block:: text

   eco: before, setup 0.1964 ns, hold 0.0803 ns, 4 slew or capacitance violations
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   eco: 6 cells new, resized or moved, 14 nets rerouted
   FAIL  electrical   capacitance/func/slow_1p08V_125C: fanout5066/X 301.3 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.33662 ns, u_loop/step[2] to u_loop/operand[12]; 6 of 5880 endpoints
        ...  2  154.5818  0.4978  0.4617  6.5681 ^ u_loop/fanout3456/X (sg13g2_buf_2)
        ...  8  197.3936  1.2459  1.1197  7.6878 ^ fanout5064/X (sg13g2_buf_1)

The new buffers were judged with estimated wires and routed with far more
load. The stage now sizes the driver of each net over its limit up by one
drive step, so every net keeps its extracted wire, and repairs setup by
sizing alone (18e5418). On r09's top:

.. code-block:: text

   eco: round 1, u_regfile/_5001_ sg13g2_nor3_1 to sg13g2_nor3_2
   eco: 1 cells new, resized or moved, 4 nets rerouted
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   figures: period_ns=8.138 setup_slack_ns=0.19645 hold_slack_ns=0.003625

Its first attempt had also stopped in OpenSTA's fanout count
(``CheckFanouts::check``, signal 11) on the top, so the stage's trigger
counts only slew and capacitance. Only slack and electrical were run on this
top; the whole run is r10.

The project's checks on r09's channel and the top before its
ECO all passed:

.. code-block:: text

   PASS channel utilization, core less SRAMs and halos: 51.9% (goal 52%)
   PASS plain channel between u_channel0 and u_channel1: 37.80 um
   PASS mcc_channel hold buffer share: 0.42%;  PASS mcc_top hold buffer share: 0.81%
   PASS slow skew in u_channel0, 2429 registers: 0.263 ns;  across the block: 0.402 ns
   PASS slow insertion from port clk_core: 3.227 ns
   PASS slow channel clock pins at their first cells, max - min: 0.030 ns
   PASS func setup slow: WNS 0.196 ns;  func hold fast: WNS 0.066 ns;  shift hold fast: 0.018 ns

=============================  ==========  ==========  ===========
Figure                         r07/r08     r09         r09 ECO
=============================  ==========  ==========  ===========
Channel setup (sign-off)       -0.004 ns   +0.366 ns   no change
Channel hold (sign-off)        +0.038 ns   +0.051 ns   no change
Top setup (sign-off)           +0.049 ns   +0.196 ns   +0.196 ns
Top slew misses                0           4           0
Top gate-level runs            14 of 24    24 of 24
Channel mutants, all draw      25 of 30    27 of 30
=============================  ==========  ==========  ===========

The channel's workload power rose from 27.2 mW (r07) to 32.2 mW, 15.7 mW of
it in the clock network; the cause was not looked into.

.. image:: r09_channel_routed.png
.. image:: r09_top_routed.png
