=====================================================
r11: release run stopped, interval check too slow
=====================================================

``make signoff VARIANT=r11`` ran on a clean clone of commit 2f856d6, the
first layout with the estimator's new marker interval check. The channel went
to GDS and through its ECO step unchanged in 28 minutes (setup +0.059 ns,
hold +0.045 ns, shift hold +0.048 ns against sign-off's parasitics). The top
then missed setup by 0.48 ns at global route, after repair, on 343
endpoints:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |  StTNS  | Viol | Worst
     0* |       0 |       0 |        0 | ... |   -0.910 |   -55.5 |  343 | u_estimator/marker_mu\[13\]$_DFFE_PP_/D
    53* |       0 |       8 |       12 | ... |   -0.481 |   -46.9 |  343 | u_estimator/marker_mu\[13\]$_DFFE_PP_/D

The worst path in a session on the global-route database (slow corner,
global-route parasitics):

.. code-block:: text

   Startpoint: u_regfile/frame_length[0]$_SDFFE_PN0P_  (clk_cfg)
   Endpoint: u_estimator/marker_mu[5]$_DFFE_PP_        (clk_core)
      3.265   clock network delay (propagated), clk_cfg
      ...     25-bit add of FRAME_LENGTH to the count, then the compare
      10.687  data arrival time
      10.169  data required time
      -0.518  slack (VIOLATED)

Every path under 0.3 ns of slack started at ``frame_length`` and ended in
the estimator's marker registers (``marker_count``, ``marker_mu``,
``marker_pending``, ``seen``, ``pending``). The check for an interval end
that lies in the next frame added ``FRAME_LENGTH`` to the count and then
compared the sum with the end, and ``accepted`` then enables 41 registers
per carrier. The path starts on ``clk_cfg``, whose branch reached these
registers 0.6 ns after ``clk_core``.

The run was stopped in the top's detailed routing. The fix (commit 4d60a81)
keeps each end one frame back, ``TARGET - ceil(N/2)``, and a flag for an end
inside the frame, in the round-robin boundary pipeline beside the end
itself, so the check compares the count with registers only. The top-level
bench passed 17 of 17 and the top's mutants 26 of 30 and 16 of 20 on the new
RTL. Run r12 then met +0.362 ns at the top's global route.

The channel's sign-off run on r11's databases, made while r12 was built,
passed every check but ``record`` (not run with ``--record``): its
figures are the same as r12's, since the channel's RTL and flow did not
change.
