======================================================
r07: make signoff on the final outline, both levels to GDS
======================================================

``make signoff VARIANT=r07 SIGNOFF_OUT=build/signoff/r07`` on commit bad815e
rebuilt both levels from nothing on the outline fixed with the RTL freeze
(channel 1,253.28 x 952.56 um, die 2,970.72 x 1,980.72 um, spine 420 um),
then ran both sign-off configurations and the project's own checks. The
channel took 42 minutes on 8 threads and the top 34. While the flow ran, a CI
run on a clean clone stopped on two open-item lists (``tb/pending`` beside
``signoff/pending``); they were merged (fd43c8d) before the target's own
sign-off steps ran. A channel sign-off run started by hand on the same
build, before the pending rows existed, gave the same checks as the
target's. The top's configuration then gained two ``[[allow]]``
entries and lost an empty shift-mode crossing entry, after the run below;
``--only structure,crossings`` passed with them (out ``build/signoff/r07/top_structure``).

Channel, from the flow and ``signoff run signoff/mcc_channel.toml``:

.. code-block:: text

   Cell area 430073 um2 over 885869 um2 (core less SRAMs and halos): 48.5%   (placed)
   schedule SRAM A_CLK             3 pins  slow -0.779 ns  fast -0.372 ns
   schedule loop input registers  27 pins  slow +0.424 ns  fast +0.184 ns
   [INFO RSZ-0032] Inserted 100 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   OPEN  slack   41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.004016 ns, u_nco/cosine[4] to u_mixer/product_sum[17]; 1 of 5082 endpoints
   OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN mcc_channel (not signed off): 26 passed; open: mutants, slack

Every other check passed, DRC and LVS among them. Routed, the channel holds
462,939 um2 of cells, 52.3% of the core less SRAMs and halos. Static drop is
0.119% (1.43 mV, limit 2.0%), power 27.2 mW in the workload, hold slack
+0.038 ns at the fast corner.

Top, from the flow and ``signoff run signoff/mcc_top.toml``:

.. code-block:: text

   channel registers at 2.848 ns (insertion 1.275 ns), top registers at 2.018 ns
   schedule estimator capture registers  68 pins  slow +0.398 ns  fast +0.168 ns
   Total   868040   217829   25.09%   0 / 0 / 0          (global route)
   [INFO DRT-0199]   Number of violations = 0.
   FAIL  slack    28 of 30 items passed
         setup/func/slow_1p08V_125C: -0.50493 ns, s_axil_araddr[15] to u_regfile/s_axil_rdata[29]$_SDFFE_PN0P_/D; 52 of 5880 endpoints
         hold/shift/fast_1p32V_m40C: -0.002289 ns, s_axil_rready to u_regfile/state[3]$_DFF_P_/D
   FAIL  gatesim  14 of 24 items passed
         synth/test=workload: 26 of 8248 output cycles differ from the model ... out_data 0xfb4afcf4, expected 0x00000000
         synth/test=axi: CLIP_COUNT before clipping (0x000c): read 0x00000003, expected 0x00000000
   FAIL  structure  constant_output s_axil_bresp[0], s_axil_rresp[0]; unread_input s_axil_araddr[1:0], s_axil_awaddr[1:0]
   FAIL  crossings  other/rst_core_n: rst_cfg_n matches no crossing
   OPEN  levels   mcc_channel: report.json says OPEN
   SIGNOFF FAIL mcc_top (not signed off): 25 passed; failed: gatesim, structure, crossings, slack; open: levels

DRC, LVS, routing, antenna, grid, IR drop, electrical, clocks, the bench,
coverage, mutants and equivalence passed at the top. The AXI read path
misses because the read decode drives 80 to 160 fF through size-1 gates
and fanout buffers; the flow's repair saw +0.116 ns at global route. The
gate-level runs start from random register states and differ from the model
for 21 to 26 cycles once the stream starts, and count three clips that never
happened; the RTL runs start from zero and pass. Both are open items.

The project's own checks on this build (``make check-scan check-xprop
check-static`` from the target):

.. code-block:: text

   PASS scan shift   (20 chains, 12,471 flops: 614 in each channel chain, 1,057, 1,057, 266, 267 at the top)
   PASS xprop        (out_valid and the AXI control outputs known in 400 of 400 cycles)
   FAIL func setup slow: WNS -0.505 ns, TNS -10.325 ns, 56 failing endpoints   (flat)
   PASS func hold slow: WNS 0.121 ns;  PASS func hold fast: WNS 0.020 ns
   PASS shift setup slow: WNS 4.706 ns
   FAIL shift hold slow: WNS -0.015 ns;  FAIL shift hold fast: WNS -0.005 ns   (s_axil_rready to u_regfile/state[3])
   PASS slow skew in u_channel0, 2429 registers: 0.203 ns (limit 0.600 ns)
   PASS slow skew across the block, 12295 registers: 0.405 ns (limit 0.800 ns)
   PASS slow insertion in u_channel0 from u_channel0_clock_buffer/X: 1.788 ns (limit 2.700 ns)
   PASS slow insertion from port clk_core: 3.214 ns (limit 5.100 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.030 ns (limit 0.150 ns)
   PASS slow mean clk_cfg - mean clk_core: 0.200 ns;  fast: 0.029 ns
   PASS slow / fast offsets of SRAM A_CLK, worst against plan: +0.076 / +0.093 ns
   PASS slow / fast offsets of loop inputs, worst against plan: +0.062 / -0.018 ns
   PASS slow / fast offsets of estimator capture, worst against plan: +0.049 / -0.038 ns
   PASS channel utilization, core less SRAMs and halos: 52.3%
   PASS plain channels 37.80 um and 37.80 um (limit 40 um)
   PASS hold buffer share: channel 0.39%, top 0.54% (limit under 8%)

Channel insertion is counted from the output of the top buffer that drives
each channel's clock pin, so it is an upper bound; the pin match is taken
at the first cells inside each channel.

Each own check was run once on a bad input during this pass, and failed:

.. code-block:: text

   make check-floorplan CHANNEL_VARIANT=ci        (the unstitched CI channel of ce3773b)
     FAIL: chain 0 passes _158__1 (sg13g2_tielo) ... FAIL: utilization 54.7% is outside 46.5 to 50.5%
   make check-scan, channel netlist with one flop cut out of each chain
     total: 12467 flops on chains, limit 12471 scan flops in the netlists, FAIL
   make check-xprop XPROP_RESET_CYCLES=0
     s_axil_bvalid: unknown in 400 of 400 cycles ..., FAIL
   make check-flat-timing TOP_SPEF_SLOW=<missing file>
     FAIL flat timing: could not run: TOP_SPEF_SLOW names no readable file
   make check-clocks SCHEDULE_TOLERANCE=0.05      (on r06 with t06)
     FAIL slow offsets of top estimator capture, 68 pins, worst against plan: +0.139 ns (limit +-0.050 ns)
   make check-floorplan-routed CHANNEL_ROUTED_DB=<placed r05 channel>
     FAIL channel utilization, core less SRAMs and halos: 47.0% (goal 52%) (limit 50.0 to 54.0%)
   make check-hold-share HOLD_SHARE_LIMIT=0.1
     FAIL mcc_channel hold buffer share: 0.38% (limit under 0.1%)

=========================  ==============  ===============
Figure                     r06 / t06       r07
=========================  ==============  ===============
Channel utilization        52.1%           52.3%
Channel setup (sign-off)   not run         -0.004 ns
Top global route overflow  0 (t06)         0
Top setup (sign-off)       -0.10 (review)  -0.505 ns
Top DRC, LVS               not run         pass
=========================  ==============  ===============

.. image:: r07_channel_routed.png
.. image:: r07_top_routed.png
