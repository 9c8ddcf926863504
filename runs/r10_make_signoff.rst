==================================================
r10: make signoff from a clean clone, signed off
==================================================

``make signoff VARIANT=r10`` ran on a fresh clone of commit f15601f, with
an empty ``build/``. Before its first ECO step the clone was brought to
18e5418, which changed only ``flow/scripts/eco_timing.tcl``, so that the
stage sizes drivers instead of adding buffers (run r09's record gives the
reason). Nothing that the earlier steps had read changed. The run took
1 hour 53 minutes on 8 threads (06:07 to 08:00): the channel to GDS 37
minutes, its ECO step with its sign-off slack run 3, the top to GDS 22, its
ECO step 18, the two sign-off runs 26 and the project's checks 6.

The flow repeated r09 exactly at a fixed thread count: the same synthesized
netlist, the same slack at global route (+0.209 ns in the channel), and the
same ECO on the top.

.. code-block:: text

   eco: before, setup 0.3663 ns, hold 0.0490 ns, 0 slew or capacitance violations      (channel)
   eco: no change, both slacks are within their margins and no electrical limit is broken
   eco: before, setup 0.1964 ns, hold 0.0803 ns, 4 slew or capacitance violations      (top)
   eco: round 1, u_regfile/_5001_ sg13g2_nor3_1 to sg13g2_nor3_2
   eco: 1 cells new, resized or moved, 4 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

   SIGNOFF PASS mcc_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks on the same databases:

.. code-block:: text

   PASS scan shift;  PASS xprop
   PASS channel utilization, core less SRAMs and halos: 51.9% (goal 52%) (limit 50.0 to 54.0%)
   PASS plain channel between u_channel0 and u_channel1: 37.80 um (limit 0 to 40.00 um)
   PASS mcc_channel hold buffer share: 0.42%;  PASS mcc_top hold buffer share: 0.81% (limit under 8.0%)
   PASS slow skew in u_channel2, 2429 registers: 0.264 ns (limit 0.600 ns)
   PASS slow skew across the block, 12295 registers: 0.403 ns (limit 0.800 ns)
   PASS slow insertion in u_channel2 from u_channel2_clock_buffer/X: 1.797 ns (limit 2.700 ns)
   PASS slow insertion from port clk_core: 3.226 ns (limit 5.100 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.030 ns (limit 0.150 ns)
   PASS fast offsets of u_channel0 SRAM A_CLK, 3 pins, worst against plan: +0.082 ns (limit +-0.150 ns)
   PASS slow mean clk_cfg - mean clk_core: 0.186 ns (limit +-0.800 ns)
   PASS func setup slow: WNS 0.196 ns;  func hold fast: WNS 0.066 ns
   PASS shift setup slow: WNS 5.078 ns;  shift hold fast: WNS 0.018 ns

=====================================  ===========  ===========
Figure                                 mcc_channel  mcc_top
=====================================  ===========  ===========
Setup, slow corner (sign-off)          +0.366 ns    +0.196 ns
Hold, worst mode and corner            +0.051 ns    +0.004 ns
Cell area                              460,241 um2  343,326 um2
Static IR drop                         0.093%       0.168%
Workload power                         32.2 mW      157.5 mW (with channels)
Coverage, lines / branches             98.4 / 97.1  98.6 / 97.9
Mutants, all / control                 27 / 14      26 / 15
DRC, LVS, antennas, routing            pass         pass
=====================================  ===========  ===========

The top's hold slack is thin: 3.6 ps from ``s_axil_wdata[0]`` into the
register file in shift mode at the fast corner. The flow repairs hold in its
own constraints (functional, with ``scan_en`` free), which do not time the
AXI inputs against ``scan_clk``. The channel's mutant bar is
met with the partition bench; the top-level bench alone catches 25 of 30,
which a release would count (listed in the design review).

.. image:: r10_top_routed.png
