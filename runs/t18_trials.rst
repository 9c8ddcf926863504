=====================================================
t18: clock-tree buffers and the flow's layer RC
=====================================================

Two questions from release 1.1's power breakdown (record *r18*) and from the
flow's disagreement with sign-off were settled on release 1.1's own
databases before release 1.2's run, so that each fix went in with a measured
figure.

Clock-tree buffers
==================

Release 1.1's trees are ``sg13g2_buf_16`` alone: the flow gives the tree
builder no buffer list, and it then characterizes only the largest buffer.

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

We copied r17's placed databases (``3_place.odb``) into trial variants and
ran only the flow's clock-tree step again, with the project's hooks, under
two buffer lists. Power is OpenSTA's at the typical corner with the activity
of r17's sign-off power step and placement parasitics, the same method on
both sides; on r17's own tree it read 41.0 mW for the channel against
sign-off's 40.5 mW.

==============================  =====================  ==========  ==========  ============
Tree (channel)                  Buffers                Clock (mW)  Total (mW)  Mean arrival
==============================  =====================  ==========  ==========  ============
r17, no list                    661 buf_16             14.2        41.0        1.61 ns
list buf_4 buf_8, buf_8 root    436 buf_4, 391 buf_8   7.07        33.7        1.64 ns
list buf_4, buf_8 root          729 buf_4, 79 buf_8    5.91        32.6        2.05 ns
==============================  =====================  ==========  ==========  ============

At the top, the first list took the top's own power from 30.3 to 22.9 mW
(clock network 15.2 to 7.9 mW). We took the second list for both levels:
1.2 mW less a channel for 0.4 ns more insertion, which the 2.7 ns limit
allows. The SRAM offsets came out at -0.78 ns (slow) and -0.33 ns (fast)
against the plan's -0.80 and -0.42 ns, and the loop-input registers at
+0.41 and +0.17 ns against +0.40 and +0.20 ns.

The channel with release 1.2's gates, spares and trees (variant ``t18a``)
then went through global routing: 22 spare clusters of 14 cells placed, no
overflow, setup +0.203 ns at global route, and mean clock arrival 2.29 ns.
Its power could not be judged there, since the activity of release 1.1's
run gives no toggle rate to the new gated clock nets.

Layer RC
========

On release 1.1's top the flow read its 20 worst setup paths 0.68 to 1.13 ns
better than sign-off. We extracted r17's routed ``6_final.odb`` of each level
with sign-off's own extraction step (the platform's rules, 20 ohm a cut on
Via1 to Via4, capacitance times 1.12 at the slow corner), which reproduced
sign-off's top slack (-0.50 ns against -0.52 ns before the ECO stage), and
timed the same database with the flow's global-route estimate. Everything
else matched: constraints, derates, uncertainty and propagated clocks. The
difference is the platform's layer RC:

==========  =================  ===============  =================  =================
Layer       Platform R         Fitted R         Platform C         Fitted C (top,
            (ohm/um)           (ohm/um)         (fF/um)            channel)
==========  =================  ===============  =================  =================
Metal2      2.54               0.569            0.169              0.156, 0.125
Metal3      1.54               0.44             0.183              0.198, 0.156
Metal4      0.631              0.44             0.166              0.207, 0.135
Metal5      0.684              0.44             0.086              0.180
TopMetal1   none (LEF 0.0128)  0.011            none (LEF 0.111)   0.151
Via1..4     2 a cut            13 to 20 a cut
==========  =================  ===============  =================  =================

The top's long AXI read nets run on Metal4, Metal5 and TopMetal1, where the
platform's capacitance is 17% low in sum. With the fitted values
(``flow/scripts/layer_rc.tcl``, with capacitance columns for the slow,
typical and fast corners) the flow's estimate on the same databases moved
as follows, slack of the flow minus sign-off on each level's 20 worst paths:

=========  ============  ===============  ===========  ==============
Level      Mean before   Largest before   Mean after   Largest after
=========  ============  ===============  ===========  ==============
top        +0.842 ns     +1.125 ns        -0.071 ns    -0.198 ns
channel    +0.186 ns     +0.558 ns        +0.080 ns    +0.297 ns
=========  ============  ===============  ===========  ==============

.. code-block:: text

   endpoint                       sign-off   flow before   flow after
   u_regfile/s_axil_rdata[24]     -0.503     +0.622        -0.463
   u_estimator/selected_target[4] -0.219     +0.668        -0.322

The channel's residual is scatter between global and detailed routing on a
few high-fanout nets, not a layer value: the per-net capacitance of its
worst paths agrees within 1% in sum. The top's 0.6 ns setup margin, which
stood in for this since release 1.0's run r07, was removed. The fast-corner
column was not compared with sign-off's fast extraction; it follows sign-off's
own scale (0.88 against 1.12).
