==============================================
t17: the timing ECO stage on the back-off top
==============================================

Run r16 left the flat shift-mode hold at the fast corner at +0.018 ns, under
the +0.020 ns that release 1.1 must keep (record *r16: release 1.1,
composite back-off ECO*). The level's own timing ECO stage (``make
top-eco``: shift hold repair to 0.03 ns against sign-off's parasitics, then
setup, slew, capacitance and hold in ``func``, then the antenna ECO) had not
been run on the back-off top. It was tried on r15's back-off top
(``r15_eco_backoff``), which r16 rebuilt identically, as
``make top-eco TOP_VARIANT=r15_eco_backoff``:

.. code-block:: text

   eco: shift mode, hold 0.0244 ns
   eco: shift mode after repair, hold 0.0546 ns
   eco: shift mode, 1 cells added, 0 resized
   eco: before, setup 0.0740 ns, hold 0.0546 ns, 0 slew or capacitance violations
   eco: after repair, setup 0.0740 ns, hold 0.0546 ns
   eco: 1 cells new, resized or moved, 2 nets rerouted
   antenna eco: no gate flagged in the top, nothing to do

Sign-off's ``frozen``, ``equiv``, ``electrical`` and ``slack`` then passed
on ``r15_eco_backoff_eco`` (setup +0.074 ns, hold +0.0546 ns), and ``make
check-flat-timing`` on its sign-off outputs read:

.. code-block:: text

   PASS func setup slow: WNS 0.074 ns
   PASS func hold fast: WNS 0.048 ns
   PASS shift setup slow: WNS 5.043 ns
   PASS shift hold fast: WNS 0.048 ns

So ``make eco-top`` now runs ``make top-eco`` on the back-off top in place
of the antenna ECO alone, and the ECO's top is the variant
``VARIANT_eco_backoff_eco``. In t17 the back-off top had already been
through its antenna step; in ``make eco-top`` the timing stage comes first.

Not run: a clean ``make signoff`` with this stage, and the other sign-off
checks and own checks on ``r15_eco_backoff_eco``.
