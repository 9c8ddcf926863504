=====================================
r06: channel on its outline, top spine
=====================================

The channel was built again on the outline derived in r05, 1,290.72 x 926.10
um, with the scan ports buffered at stitching, a 40% capacitance margin, pins
that reach the core edge and an abstract that leaves them open (commit
9735c19, ``make signoff VARIANT=r06``). It routed clean in 42 minutes:

.. code-block:: text

   Cell area 429287 um2 over 887351 um2 (core less SRAMs and halos): 48.4%
   schedule SRAM A_CLK             3 pins  slow -0.762 ns  fast -0.367 ns
   schedule loop input registers  27 pins  slow +0.370 ns  fast +0.170 ns
   [INFO RSZ-0032] Inserted 115 hold buffers.
   global route repair   final |  WNS 0.103 ns
   [INFO DRT-0199]   Number of violations = 0.

Routed, it holds 462,129 um2 of cells over 887,351 um2, 52.1%, on the
52% goal. Hold buffers are 1,551 um2, 0.34% of the cell area.

The top failed again, in two ways. After the tree, setup read -5.99 ns and
hold -20.70 ns:

.. code-block:: text

   u_transfer/table_write_data[15]$_DFFE_PP_/SCE   25.71    5.01  -20.70 (VIOLATED)
   u_combiner/clip_count[10]$_SDFFE_PP0P_/D        10.37   16.37   -5.99 (VIOLATED)

The flow constraints' multicycle on ``scan_en`` (four periods for setup,
three back for hold) was counted in clk_core's periods for hold but in
clk_cfg's for setup on the register file's flops, which put their hold
check 24 ns late. Hold repair then pushed 1.2% of area into the design and
setup fell apart behind it. Both multipliers are now counted in the
capturing clock (``-end``).

Global routing overflowed by over 20,000, in the spine and spilling over
the channels. After the tree the spine held 396,309 um2 of the top's cells
in 497,270 um2, 80% of it, and the whole top's routing had only the spine's
six layers. The spine became 420.00 um, and the channel and die were
rederived for 3:2 (specification, floorplan section).

To judge that before rebuilding the channel, the top was run once more on
these r06 channel views with a 420 um spine (variant ``t06``, a die of
3,045.60 x 1,927.80 um, not 3:2). Global routing then had no overflow:

.. code-block:: text

   Metal2     99742    40516    40.62%   0 / 0 / 0
   Metal3    174384    66771    38.29%   0 / 0 / 0
   Total     852057   218040    25.59%   0 / 0 / 0
   global route repair   final |  WNS 0.107 ns
   [INFO DRT-0199]   Number of violations = 0.

That +0.107 ns is the flow's figure at global route. The routed t06
database, timed afterwards with its extracted parasitics, missed setup by
0.10 ns at the slow corner on ``u_estimator/offset[16]`` to
``loop_error[72]`` (design review, item F1).

The channel clock pins there arrived within 10 ps of each other (1.497 to
1.507 ns slow), clk_cfg's registers within 0.039 ns (slow) and 0.068 ns
(fast) of the core registers, and the estimator's capture registers at
+0.399 / +0.169 ns.

=========================  =============  ==================
Figure                     r05            r06
=========================  =============  ==================
Channel utilization        50.5% routed   52.1% routed
Channel hold buffers       0.33%          0.34%
Top global route overflow  6,092          over 20,000 (t06: 0)
=========================  =============  ==================

.. image:: r06_channel_routed.png
