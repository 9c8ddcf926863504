==============================================
t15: trials of the composite back-off ECO
==============================================

Before the release 1.1 run, the functional ECO was tried six times on run
r14's routed top (variant ``r14_eco``, release 1.0's database), each time
as the ECO variant of a scratch clone, with sign-off's ``frozen``, ``slack``,
``electrical``, ``clocks`` and ``equiv`` checks on the result. Trials t15a
and t15b used the first RTL of the change, which added the rounding bias in
the egress cycle. From t15b on, the bias is added in the pair stage and the
egress keeps a two-input add (the plan's *RTL change* section).

What we learnt
==============

The first RTL could not meet timing. With the bias, the shift and the
saturation in one cycle, t15a missed setup by 2.26 ns from ``pair_shift`` to
``clipped``: 9.5 ns of logic through the 21-bit three-input add and the
shift. A synthesis of each RTL timed without wires gave the egress 4.66 ns
of slack in release 1.0 and 4.23 ns with the bias in the pair stage, where
the pair stage dropped from 4.90 to 3.95 ns. So the bias moved to the pair
stage, and the change grew to 73 changed endpoints and 8 new flops.

Placing each new cell at the mean of what it connects to spread an adder's
carry chain over 65 to 170 um a net (t15c), because every cell follows its
far leaves, and the routed top missed by 2.27 ns where the repair on
placement parasitics had reached +0.23 ns. A global placement of the new
cells alone, with every release cell locked and the fill out, kept the chain
together (t15d onwards), and detailed routing then converged much faster.
The first run of t15c also stopped at the final placement check, because
the padding that keeps a free site beside each new cell was still set; it is
now taken off after each legalization.

A tap buffer on every release net that the new cones read (237 of them,
t15b) slowed routing and put a buffer on the datapath registers. Taps now
stay only where a release net would gain loads (114 kept, 123 left out).
A tap placed at a channel's origin, not at its pin, gave the channel's
``locked`` output a 2.53 ns slew against the 2.507 ns limit (t15d). The tap
now sits at the driver's pin.

The repair of the new cells on placement parasitics left the pair stage
0.24 ns short (t15e). The global route's parasitics read that path within
5 ps of sign-off (-0.2352 against -0.2398 ns), so a second setup repair on
them follows the global route. In t15f every check that was run passed.

Trials
======

=====  ======================================  ===========  =======  =======  =====  =======  ========================================
Trial  Change against the one before           Setup (ns)   Hold     Added    Rem.   Nets     Sign-off checks that failed
=====  ======================================  ===========  =======  =======  =====  =======  ========================================
t15a   first RTL, mean placement, no taps      -2.261       +0.028   955      425    1,901    slack, electrical, frozen (no list)
t15b   bias in the pair stage, 237 taps        stopped      n/a      1,668    829    2,799    routing 4,350 violations after 3 passes
t15c   taps only where loads grow, padding     -2.270       +0.029   1,567    829    3,629    slack, electrical (slew), frozen (no list)
t15d   global placement of the new cells       -0.161       +0.027   n/a      829    n/a      slack, electrical (slew 2.532 ns)
t15e   taps at the driver's pin                -0.240       +0.025   1,534    829    3,152    slack (2 endpoints)
t15f   second setup repair after global route  +0.062       +0.024   1,577    829    3,207    none of those run
=====  ======================================  ===========  =======  =======  =====  =======  ========================================

Setup and hold are sign-off's worst of every mode and corner. Added,
removed and rerouted are sign-off's ``cells_added``, ``cells_removed`` and
``nets_rerouted`` of ``frozen`` where it ran. Those of t15b and the removed
count of t15d are the ECO script's own, because t15b was stopped and t15d
ran no ``frozen``. In t15a the electrical failures were fanout (a release
register with 11 loads, a clock leaf with 10) and 10 AXI ports meeting new
logic with no input buffer between. In every trial that reached
sign-off, ``equiv`` passed (the routed top against the patched netlist),
``clocks`` passed, and no release cell moved or changed size.

Lines from t15f:

.. code-block:: text

   functional eco: 1433 cells added, 829 cells removed, 123 taps left out, 114 kept
   functional eco: 1534 cells added, 829 removed, 2785 nets rerouted
   functional eco: after global route, setup -0.2352 ns, hold -0.1620 ns
   functional eco: after the second repair, setup 0.2750 ns, hold -0.1620 ns
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 829 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed

The hold figure after global route is the flow's estimate on release paths
that the ECO does not touch. Sign-off read +0.0239 ns at worst (shift, fast
corner), against +0.026 ns in r14.

In t15f the worst setup path was not a new one: ``u_estimator/
marker_pending[0]`` to ``selected_target[12]`` at +0.062 ns, which was
+0.128 ns in r14. The router rerouted release nets around the new cells,
and this path's ``fanout3942`` net now carries 168 fF. The read-back of
``CONTROL`` was +0.162 ns at worst (``s_axil_araddr[4]`` to
``s_axil_rdata[27]``), against +0.055 ns in r14, because bits 24 and 25
have a decode of their own and the release decode lost their load.

Not run in the trials: lock, design, bench, mutants, coverage, gatesim,
the layout decks, power and IR, and the antenna ECO. They run in r15.
