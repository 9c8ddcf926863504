==========================================
r08: top rebuilt with wider repair margins
==========================================

In r07 the top's AXI read path met +0.116 ns with the flow's global-route
parasitics and missed by 0.505 ns once sign-off extracted it: the read
decode drives 80 to 160 fF through size-1 gates and fanout buffers. The top
was rebuilt from synthesis with setup repaired to 0.6 ns of margin and hold
to 0.08 ns (commit 9ccc97a, variant ``r08``, on r07's channel views), 26
minutes on 8 threads.

.. code-block:: text

   worst slack max 0.60   worst slack min 0.08      (after the tree)
   global route repair  final |  WNS 0.656 ns
   [INFO RSZ-0032] Inserted 159 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/mcc_top.toml -D variant=r08`` then passed slack in
every mode and corner, with setup +0.049 ns and hold +0.017 ns, and DRC,
LVS, routing, antenna, IR drop, clocks, structure, crossings, equivalence,
the bench, coverage and mutants. The gate-level runs fail as in r07 (an
open item, with its cause in the channel's delay line), and ``levels`` is
open because the channel's run is. The two top slack rows of the pending
list were removed.

The project's checks on this top with r07's channel:

.. code-block:: text

   FAIL func setup slow: WNS -0.004 ns, TNS -0.016 ns, 4 failing endpoints   (the channel's endpoint, four copies)
   PASS func hold slow: WNS 0.213 ns;  PASS func hold fast: WNS 0.052 ns
   PASS shift setup slow: WNS 5.055 ns; PASS shift hold slow: 0.045 ns; PASS shift hold fast: 0.015 ns
   PASS scan shift   (20 chains, 12,471 flops);  PASS xprop
   PASS slow skew across the block, 12295 registers: 0.415 ns (limit 0.800 ns)
   PASS slow insertion from port clk_core: 3.180 ns (limit 5.100 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.026 ns (limit 0.150 ns)
   PASS mcc_top hold buffer share: 0.78% (limit under 8.0%)

The top's hold buffers grew from 0.54% to 0.78% of its cell area with the
larger hold margin.

=========================  ===========  ===========
Figure                     r07 top      r08 top
=========================  ===========  ===========
Setup, slow (sign-off)     -0.505 ns    +0.049 ns
Hold, worst (sign-off)     -0.002 ns    +0.017 ns
Hold-buffer share          0.54%        0.78%
=========================  ===========  ===========

.. image:: r08_top_routed.png
