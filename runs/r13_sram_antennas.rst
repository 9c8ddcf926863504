===============================================
r13: SRAM antenna diodes, make signoff
===============================================

``make signoff VARIANT=r13`` ran on a clean clone of commit 4ac6bdf with an
empty ``build/``, on 8 threads a flow step. It built both levels to GDS,
passed each through the ECO stage, signed both off whole and under
``--release``, ran the project's own checks, built and checked the hand-off
set, and ran the stricter antenna check on the top's GDS. It took 1 hour
52 minutes (14:13:40 to 16:05:59). Both levels passed sign-off whole and
under ``--release``, and every own check passed but the new antenna check,
which found one net at the top at a cumulative ratio of 200.1 against 200,
so ``make signoff`` ended with exit status 2. Release 1.0 is therefore not
named yet.

Against r12, the channel's flow puts an antenna diode beside each SRAM input
that a logic cell drives, ahead of global routing (164 diodes), because the
kit's antenna deck with a diode counted only by its own area found three
nets into SRAM inputs over the limit in r12 (record *r12: release candidate,
make signoff*). ``make signoff`` now runs that deck as ``make
check-antenna``. The RTL is that of r12, and the top-level bench has the two
runs extended after it.

Verdicts
========

.. code-block:: text

   SRAM antennas: 164 diodes                                                            (channel)
   eco: before, setup -0.0523 ns, hold 0.0435 ns, 0 slew or capacitance violations
   eco: after repair, setup 0.1629 ns, hold 0.0435 ns
   eco: 3 cells new, resized or moved, 7 nets rerouted
   eco: shift mode, hold 0.0302 ns                                                      (top)
   eco: before, setup -0.5190 ns, hold 0.0548 ns, 0 slew or capacitance violations
   eco: after repair, setup 0.0315 ns, hold 0.0548 ns
   eco: 9 cells new, resized or moved, 19 nets rerouted

   SIGNOFF PASS mcc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mcc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mcc_top: 31 passed; not applicable: frozen, rebuilt, faults               (--release)

   marker: Ant.b_Metal4 in mcc_top at (1666.25, 809.64), cumulative ratio 200.1
   marker: Ant.b_Metal4 in mcc_top at (1666.51, 811.37), cumulative ratio 200.1
   ... (the same two gates at Metal5, TopMetal1 and TopMetal2)
   FAIL antenna: 8 markers of the stricter deck

``signoff/pending`` is empty, and the bench has no pending list. Both ECO
steps repaired setup by resizing drivers: in the channel the Farrow path
from ``u_control/phase``, at the top the AXI read path from
``s_axil_araddr[14]`` into ``u_regfile/s_axil_rdata[24]`` (-0.503 ns in
sign-off's slack run before the ECO). The top's ECO reached +0.0315 ns,
short of its 0.05 ns target, and sign-off then read +0.055 ns.

Worst paths
===========

As printed by sign-off, from ``timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``, the worst of each mode over its corners.

.. code-block:: text

   mcc_channel, func setup, slow_1p08V_125C
   Startpoint: u_control/phase[0]$_DFF_PN0_
   Endpoint: u_farrow/g_rail[0].carry_reg[33]$_DFF_PN0_
   Path Group: clk_core
                                        9.0008   data required time
                                       -8.8347   data arrival time
                                        0.1661   slack (MET)

   mcc_channel, func hold, fast_1p32V_m40C
   Startpoint: scan_in[3] (input port clocked by clk_core)
   Endpoint: u_nco/table_word[31]$_DFF_PN0_
                                        0.6548   data required time
                                       -0.7041   data arrival time
                                        0.0493   slack (MET)

   mcc_channel, shift setup, slow_1p08V_125C
   Startpoint: rst_n (input port clocked by scan_clk)
   Endpoint: u_hb2/g_rail[0].g_level[0].g_adder[0].b[11]$_DFF_PN0_
   Path Group: asynchronous
                                       39.8554   data required time
                                      -16.1764   data arrival time
                                       23.6790   slack (MET)

   mcc_channel, shift hold, fast_1p32V_m40C
   Startpoint: scan_in[3] (input port clocked by scan_clk)
   Endpoint: u_nco/table_word[31]$_DFF_PN0_
                                        0.6548   data required time
                                       -0.7041   data arrival time
                                        0.0493   slack (MET)

   mcc_top, func setup, slow_1p08V_125C
   Startpoint: s_axil_araddr[14] (input port clocked by clk_cfg)
   Endpoint: u_regfile/s_axil_rdata[24]$_SDFFE_PN0P_
                                       18.2379   data required time
                                      -18.1833   data arrival time
                                        0.0546   slack (MET)

   mcc_top, func hold, fast_1p32V_m40C
   Startpoint: u_combiner/out_data[4]$_SDFF_PN0_
   Endpoint: u_estimator/g_carrier[2].capture_mu[13]$_DFF_P_
                                        1.2962   data required time
                                       -1.3510   data arrival time
                                        0.0548   slack (MET)

   mcc_top, shift setup, slow_1p08V_125C
   Startpoint: s_axil_awvalid (input port clocked by scan_clk)
   Endpoint: s_axil_awready (output port clocked by scan_clk)
                                       26.9381   data required time
                                      -21.7625   data arrival time
                                        5.1756   slack (MET)

   mcc_top, shift hold, fast_1p32V_m40C
   Startpoint: s_axil_wdata[14] (input port clocked by scan_clk)
   Endpoint: u_transfer/table_write_data[14]$_DFFE_PP_
                                        1.6558   data required time
                                       -1.6824   data arrival time
                                        0.0266   slack (MET)

Figures
=======

=====================================  ===================  ===================
Figure                                 mcc_channel          mcc_top
=====================================  ===================  ===================
Setup, slow corner                     +0.166 ns            +0.055 ns
Hold, worst mode and corner            +0.049 ns (func and  +0.027 ns (shift,
                                       shift, fast)         fast)
Cell area                              463,601 um2          361,541 um2
Routed utilization (own check)         52.2%                n/a
Synthesized cells                      31,037               16,246
Static IR drop, worst rail             0.141% (1.70 mV)     0.509% (6.11 mV)
Workload power, typical corner         40.50 mW             192.3 mW (with the
                                                            four channels)
Coverage, lines / branches             98.4 / 97.1%         98.6 / 97.9%
Mutants at the release, all / control  27 / 17              28 / 15
DRC, LVS, antennas, routing            pass                 pass
=====================================  ===================  ===================

The project's checks on the same databases:

.. code-block:: text

   PASS scan shift (20 chains, 12,583 flops);  PASS xprop
   PASS channel utilization, core less SRAMs and halos: 52.2% (goal 52%) (limit 50.0 to 54.0%)
   PASS plain channel between u_channel0 and u_channel1: 37.80 um (limit 0 to 40.00 um)
   PASS mcc_channel hold buffer share: 0.37%;  PASS mcc_top hold buffer share: 1.08% (limit under 8.0%)
   PASS slow skew in u_channel0, 2429 registers: 0.177 ns (limit 0.600 ns)
   PASS slow skew across the block, 12407 registers: 0.336 ns (limit 0.800 ns)
   PASS slow insertion in u_channel0 from u_channel0_clock_buffer/X: 1.876 ns (limit 2.700 ns)
   PASS slow insertion from port clk_core: 3.306 ns (limit 5.100 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.007 ns (limit 0.150 ns)
   PASS fast offsets of u_channel0 SRAM A_CLK, 3 pins, worst against plan: +0.099 ns (limit +-0.150 ns)
   PASS slow offsets of top estimator capture, 68 pins, worst against plan: +0.088 ns (limit +-0.150 ns)
   PASS slow mean clk_cfg - mean clk_core: 0.126 ns (limit +-0.800 ns)
   PASS func setup slow: WNS 0.055 ns;  PASS func hold fast: WNS 0.051 ns      (flat)
   PASS shift setup slow: WNS 5.176 ns; PASS shift hold fast: WNS 0.025 ns     (flat)
   manifest: 31 entries, run r13, commit 4ac6bdf
   PASS mcc_channel liberty: 390 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   PASS mcc_top liberty: 361 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   check-handoff: 12 sessions passed   (every slack within 0.05 ps of sign-off's)

The skew schedule report of this run is kept as ``r13_skew_schedule.rst``
(generated by ``checks/static/skew_schedule.py``, every figure and every
scheduled pin passed) and the hand-off manifest as
``r13_handoff_manifest.tsv``.

Before and after
================

=========================================  ==================  ==================
Figure                                     r12                 r13
=========================================  ==================  ==================
Markers of the stricter antenna deck       30 (3 nets a        8 (1 net at the
                                           channel, to 247.3)  top, 200.1)
Channel setup, slow corner                 +0.059 ns           +0.166 ns
Top setup, slow corner                     +0.133 ns           +0.055 ns
Top hold, shift, fast corner               +0.043 ns           +0.027 ns
Flat hold, shift, fast corner              +0.040 ns           +0.025 ns
Channel cell area                          462,708 um2         463,601 um2
Top IR drop, fed at the straps' ends       0.512%              0.509%
=========================================  ==================  ==================

The diodes add 893 um2 to the channel. The top was rebuilt on the new
channel views, and its placement and tree came out differently: the AXI read
path needed 0.52 ns from the ECO, against 0.27 ns in r12, and the shift hold
of the AXI write data at the fast corner fell from +0.043 to +0.027 ns, above
the +0.020 ns kept as margin. ``clk_cfg`` reaches its registers 0.126 ns
after ``clk_core`` on average at the slow corner, against 0.073 ns in r12.

Antennas
========

The channel is clean under the stricter deck: the diodes removed all three
nets into SRAM inputs. The one net left is at the top, into both gates of
``u_estimator/_07352_`` (``sg13g2_mux2_1``, the load multiplexer of
``marker_mu[48]``) in the spine, 0.05% over the limit. Sign-off's antenna
check and the kit's own deck pass it. Two marked gates in one ``mux2``
point to its select, net ``u_estimator/net3068``, a fanout branch of the
select of the ``marker_mu`` load multiplexers (inferred from the cell, not
traced in the layout).
OpenROAD's ``check_antennas -verbose`` reads at most 62.6 for the pin
``u_estimator/_07352_/S`` and 163.7 for any pin of the net, so a ratio
margin on the flow's antenna repair would not single it out. The next step
is an ECO step that puts a diode on each net that the stricter deck flags,
and a new run.

What was not run or is open
===========================

The kit's extra DRC rules and metal density were not run at either level,
and each level treats the one below as a black box (SRAMs, channels). The
power comes from a zero-delay simulation, so glitch power is left out.
Scan capture is not a signed-off mode. In the channel's release draw the
NCO octant without reset (29) survived, which r12's draw had proved
equivalent. In the top's release draw the frame marker raised in phase 3
(100) survived, which CI's run on commit 6ff31db, with the same RTL and
bench, had caught. The top's draw holds 28 of 30 and 15 of 20, above the
bar of 26 and 14.
