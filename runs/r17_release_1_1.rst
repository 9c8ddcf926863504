==============================================
r17: release 1.1, with the timing ECO stage
==============================================

``make signoff VARIANT=r17 SIGNOFF_OUT=build/signoff/r17`` ran on a clean
clone of commit ee8af0b with an empty ``build/``. Against r16 (record *r16:
release 1.1, composite back-off ECO*) one step changed: ``make eco-top``
now runs the level's own timing ECO stage on the back-off top before its
antenna ECO (``make top-eco``), so the ECO's top is the variant
``r17_eco_backoff_eco``. It took 1 hour 40 minutes (04:24 to 06:05) and ended with exit status
0. Every sign-off run and every own check passed, and every margin of
release 1.1 was kept. This run is **release 1.1**, at commit ee8af0b.

Release 1.0's levels and the back-off ECO itself came out as in r16: the
same routed DEF of both levels after their ECO stages, the same cone count
(1,319 cells) and the same lines of ``functional_eco.tcl``.

The timing ECO stage on the back-off top
========================================

.. code-block:: text

   eco: shift mode, hold 0.0238 ns
   eco: shift mode after repair, hold 0.0546 ns
   eco: shift mode, 1 cells added, 0 resized
   eco: before, setup 0.0620 ns, hold 0.0546 ns, 0 slew or capacitance violations
   eco: shift repair replayed, setup 0.0620 ns, hold 0.0546 ns
   eco: after repair, setup 0.0620 ns, hold 0.0546 ns
   eco: 1 cells new, resized or moved, 2 nets rerouted
   antenna eco: 8 flagged gate areas
   antenna eco: 4 diodes, 4 nets rerouted

Sign-off
========

.. code-block:: text

   SIGNOFF PASS mcc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mcc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mcc_top_eco: 32 passed; not applicable: rebuilt, faults                  (--release)
   PASS antenna: no marker of the stricter deck

Frozen figures and goals of the ECO's top (whole run):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 829 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        10 of 10 items passed
   cells_added=1578 cells_removed=829 cells_resized=0 cells_moved=0 nets_rerouted=3212

Worst paths of the ECO's top, each mode:

.. code-block:: text

   func setup, slow   +0.0764  u_estimator/marker_pending[0] to u_estimator/selected_target[12]
   func hold, fast    +0.0546  u_combiner/out_data[4] to u_estimator/g_carrier[2].capture_mu[13]
   shift setup, slow  +5.0343  s_axil_awvalid to s_axil_awready
   shift hold, fast   +0.0546  u_combiner/out_data[4] to u_estimator/g_carrier[2].capture_mu[13]

The worst setup path is release 1.0's (+0.128 ns in r14), which the ECO's
rerouting slowed, as in r16. The read-back of ``CONTROL`` has +0.162 ns at
worst (``s_axil_araddr[4]`` to ``s_axil_rdata[27]``), and the worst new path,
``input_shift[1]`` into the first pair sum, +0.130 ns. The shift-mode hold
of ``s_axil_wdata[14]``, +0.024 ns at sign-off in r16, is no longer among
the worst after the stage's one buffer.

Own checks
==========

.. code-block:: text

   chain 16: length 1117, 0 of 11730 bits differ, limit 0, PASS
   chain 17: length 1115, 0 of 11732 bits differ, limit 0, PASS
   chain 18: length 266, 0 of 12581 bits differ, limit 0, PASS
   chain 19: length 269, 0 of 12578 bits differ, limit 0, PASS
   PASS xprop
   PASS func setup slow: WNS 0.076 ns
   PASS func hold fast: WNS 0.048 ns
   PASS shift setup slow: WNS 5.034 ns
   PASS shift hold fast: WNS 0.048 ns
   PASS slow skew across the block, 12415 registers: 0.354 ns (limit 0.800 ns)
   PASS fast skew across the block, 12415 registers: 0.107 ns (limit 0.800 ns)
   PASS mcc_top hold buffer share: 1.06% (limit under 8.0%)
   PASS channel utilization, core less SRAMs and halos: 52.2% (goal 52%)
   handoff: 31 files in build/handoff/MANIFEST.tsv, run r17, commit ee8af0b
   check-handoff: 12 sessions passed   (every slack within 0.05 ps of sign-off)

Before and after
================

===============================  =============  =============  =============
Figure                           r14 (1.0)      r16            r17 (1.1)
===============================  =============  =============  =============
Top setup, slow corner           +0.055 ns      +0.074 ns      +0.076 ns
Top hold, worst                  +0.026 ns      +0.024 ns      +0.055 ns
Flat setup, func                 +0.056 ns      +0.074 ns      +0.076 ns
Flat hold, func, fast            +0.052 ns      +0.048 ns      +0.048 ns
Flat hold, shift, fast           +0.025 ns      +0.018 ns      +0.048 ns
Read-back of ``CONTROL``, worst  +0.055 ns      +0.159 ns      +0.162 ns
Top cell area                    361,682 um2    368,915 um2    368,936 um2
Cells added / removed            n/a            1,577 / 829    1,578 / 829
Nets rerouted                    n/a            3,203          3,212
Top IR drop                      0.509%         0.522%         0.522%
Power, block                     192.3 mW       192.5 mW       192.5 mW
Top mutants (release run)        28 / 16        28 / 16        28 / 16
Block skew, slow / fast          0.340 / 0.102  0.353 / 0.106  0.354 / 0.107
===============================  =============  =============  =============

What failed or went unchecked
=============================

* Nothing failed. The bench does not time an ``ENABLE`` change mid-traffic
  against the model, because the model does not follow a channel's relock.
* Sign-off leaves out the kit's extra DRC rules and density, as in release
  1.0. ``make drc-extra`` and ``make density-report`` were not run on r17's
  GDS.
