===============================================================
r30: marker repair laid out with the balanced channel clock
===============================================================

Run r30 is ``make signoff VARIANT=r30 SIGNOFF_OUT=build/signoff/r30`` on a
clean clone of commit 984a297: 19:21 to 21:20 through both levels' flows
and the channel's ECO stage, then, after the top's ECO stage had stopped,
21:28 to 22:40 from that stage on (wall clock, 15 cores). It is the
mainline's last complete run and the source of the hand-off set and of the
figures in the README and the integration notes. It is not a signed-off
run.

What changed
============

The RTL, bench and constraints are r28's and r29's. The flow carries r29's
changes (scheduled late pins judged leaf net by leaf net, the timing ECO's
setup margin at 0.07 ns) and one more: the channel's clock tree is balanced
to the mean arrival of its gated registers. After the tree builder, a
branch more than 0.1 ns after that mean, the free registers' included,
loses the tree builder's delay buffers that lead only to late branches,
and a gated branch more than 0.05 ns before it gets ``sg13g2_buf_2``
stages at its gate's output. r29 had lifted every gated branch to the free
registers instead and put the channel's insertion at 2.826 ns (record
*r29: gated branches lifted to the free registers*).

.. code-block:: text

   balance_gated_branches clk_core: 2386 gated registers at 2.135 ns, 451 free at 2.406 ns
   balance_gated_branches free at 2.406 ns: delaybuf_86_clk_core removed
   balance_gated_branches free at 2.313 ns: delaybuf_85_clk_core removed
   balance_gated_branches u_farrow/u_partial_gate/u_cell/GCLK at 2.367 ns: u_farrow/u_partial_gate/delaybuf_20_clk_core removed
   balance_gated_branches clk_core: 3 delay buffers removed, free registers at 2.219 ns
   schedule SRAM A_CLK                                   3 pins  slow -0.794 ns  fast -0.320 ns
   schedule loop input registers                        27 pins  slow +0.399 ns  fast +0.173 ns

Results
=======

.. code-block:: text

   channel, whole:   SIGNOFF OPEN mcc_channel (not signed off): 27 passed; open: goals
                       fail cell_area_um2: 4.9232e+05 (at most 4.636e+05)
   channel, release: SIGNOFF FAIL mcc_channel (not signed off): 28 passed; failed: goals
   top, whole:       SIGNOFF OPEN mcc_top (not signed off): 28 passed; open: levels
   top, release:     SIGNOFF FAIL mcc_top (not signed off): 29 passed; failed: levels
   channel ECO:      eco: before, setup -0.0210 ns, hold 0.0330 ns, 1 slew or capacitance violations
                     eco: after repair, setup 0.1050 ns, hold 0.0330 ns
   top ECO:          eco: shift mode, hold -0.0194 ns
                     eco: shift mode, round 1, u_transfer/hold5511 (sg13g2_buf_1) ahead of u_transfer/table_address[3]$_DFF_P_/D, hold 0.0628 ns
                     eco: shift mode, round 1, u_transfer/hold5512 (sg13g2_buf_1) ahead of u_transfer/table_address[4]$_DFF_P_/D, hold 0.0734 ns
                     eco: before, setup -0.0592 ns, hold 0.0242 ns, 0 slew or capacitance violations
                     eco: after repair, setup 0.1088 ns, hold 0.0358 ns

The top's ECO stage first stopped at the second of those two lines: the
script read the second short path's endpoint after the first buffer had
gone in, from a path end that the timing update had freed, and OpenROAD
aborted (``sta::Properties::getProperty``). Commit b8f7a4e reads every
endpoint before the first edit; the stage was run again from the top's
routed database, as ``make top-eco``, then ``make top-abstract`` and the
sign-off part of ``make signoff``. A first attempt to resume with ``make
signoff`` itself began the channel's antenna stage again and was stopped
within two minutes; it had written the channel's ``r30/6_final.gds`` again
from the same database, which no later step reads.

=============================  ===================  ===================
Figure                         r29 (51ac162)        r30 (984a297)
=============================  ===================  ===================
Channel setup / hold           +0.137 / +0.034 ns   +0.177 / +0.033 ns
Top setup / hold               +0.218 / +0.054 ns   +0.088 / +0.035 ns
Flat setup / hold (fast)       +0.142 / +0.033 ns   +0.088 / +0.033 ns (func), +0.029 ns (shift)
Channel cell area              491,692 um2          492,325 um2
Top cell area                  356,361 um2          356,756 um2
Channel utilization, routed    55.4%                55.4%
Channel skew, slow / fast      0.448 / 0.155 ns     0.512 / 0.216 ns
Channel insertion, slow        2.826 ns             2.625 ns
Channel pin match, slow        0.157 ns             0.079 ns
Estimator captures, slow       +0.122 ns off plan   +0.177 ns off plan
Block power, typical           131.57 mW            131.30 mW (channel 28.017 mW)
Mutants, release runs          passed               passed, both levels
=============================  ===================  ===================

With the channel's area goal listed in ``signoff/pending``, both levels
read SIGNOFF OPEN in their whole runs.

Own checks
==========

.. code-block:: text

   PASS antenna: no marker of the stricter deck
   PASS scan shift
   PASS xprop
   FAIL channel utilization, core less SRAMs and halos: 55.4% (goal 52%) (limit 50.0 to 54.0%)
   PASS mcc_channel hold buffer share: 0.64% (limit under 8.0%)
   PASS mcc_top hold buffer share: 1.47% (limit under 8.0%)
   PASS slow skew in u_channel0, 2810 registers: 0.512 ns (limit 0.600 ns)
   PASS slow skew across the block, 13955 registers: 0.676 ns (limit 0.800 ns)
   PASS slow insertion in u_channel0 from u_channel0_clock_buffer/X: 2.625 ns (driver output at 1.588 ns, first cells inside at 1.614 ns) (limit 2.700 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.079 ns (1.614, 1.565, 1.549, 1.536) (limit 0.150 ns)
   FAIL slow offsets of top estimator capture, 68 pins, worst against plan: +0.177 ns (limit +-0.150 ns)
   PASS fast offsets of top estimator capture, 68 pins, worst against plan: -0.052 ns (limit +-0.150 ns)
   PASS func setup slow: WNS 0.088 ns, TNS 0.000 ns, 0 failing endpoints (limit WNS >= 0.000 ns)
   PASS func hold fast: WNS 0.033 ns, TNS 0.000 ns, 0 failing endpoints (limit WNS >= 0.000 ns)
   PASS shift hold fast: WNS 0.029 ns, TNS 0.000 ns, 0 failing endpoints (limit WNS >= 0.000 ns)
   check-handoff: 12 sessions passed

The tree step's figures above are its own (slow corner, placement
parasitics). Two own checks fail. The routed utilization is the marker
store's, as in r28 and r29. The estimator's capture registers met their
+0.40 ns leaf net by leaf net at the top's tree step (leaf nets at +0.385
to +0.443 ns on placement parasitics), but on sign-off's extraction
carrier 0's ``capture_mu[2]`` and ``[13]`` read +0.577 ns; carrier 0's
captures were also the latest in r28 (+0.664 ns) and within tolerance in
r29 (+0.122 ns at worst). The cause of the difference between placement
and extraction on those leaf nets was not found in this run. The channel's
skew rose from r29's 0.448 ns to 0.512 ns, with HB1's ``history[129]`` the
earliest register again. ``make worst-paths``, ``make drc-extra`` and
``make density-report`` were not run on r30.

Layout picture: ``runs/r30_block_gds.png``. The hand-off set's manifest
is ``runs/r30_handoff_manifest.tsv`` and its skew schedule
``runs/r30_skew_schedule.rst``.
