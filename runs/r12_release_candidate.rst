============================================
r12: release candidate, make signoff
============================================

``make signoff VARIANT=r12`` ran on a clean clone of commit 4d60a81 with an
empty ``build/``, on 8 threads a flow step. It built both levels to GDS,
passed each through the ECO stage, signed both off whole and under
``--release``, ran the project's own checks and built and checked the
hand-off set. It took 1 hour 20 minutes (12:29:36 to 13:49:13, exit status
0). It was meant as release 1.0, but the kit's antenna deck in a stricter
form, run afterwards on its GDS, found three nets into SRAM inputs over the
limit in every channel (see *Antennas* below), and run r13 followed with
diodes at the SRAM inputs.

================================  ========  ===========================================
Step                              Minutes   Result
================================  ========  ===========================================
Channel to GDS                    25        global route at 12:38, detailed route 16 min
Channel ECO and views             4         no change needed
Top to GDS                        15        +0.362 ns at global route
Top ECO and views                 6         4 cells, 10 nets rerouted
Sign-off, whole and release       30        both levels in parallel, top release last
Own checks, hand-off and check    11        beside the top's release run
================================  ========  ===========================================

The channel's databases are the same as run r11's, since nothing that the
channel's flow reads changed between the two commits.

Verdicts
========

.. code-block:: text

   eco: before, setup 0.0587 ns, hold 0.0453 ns, 0 slew or capacitance violations      (channel)
   eco: no change, both slacks are within their margins, no electrical limit is broken and shift hold needs nothing
   eco: shift mode, hold 0.0451 ns                                                      (top)
   eco: before, setup -0.2667 ns, hold 0.0741 ns, 0 slew or capacitance violations
   eco: after repair, setup 0.1479 ns, hold 0.0741 ns
   eco: 4 cells new, resized or moved, 10 nets rerouted

   SIGNOFF PASS mcc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mcc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mcc_top: 31 passed; not applicable: frozen, rebuilt, faults               (--release)

``signoff/pending`` is empty, and the bench has no pending list. The top's
ECO repaired the AXI read path (``s_axil_araddr[5]`` to
``u_regfile/s_axil_rdata[20]``, -0.280 ns in sign-off's slack run before
the ECO) by resizing drivers.

Worst paths
===========

As printed by sign-off, from ``timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``, the worst of each mode over its corners.

.. code-block:: text

   mcc_channel, func setup, slow_1p08V_125C
   Startpoint: u_control/phase[0]$_DFF_PN0_
   Endpoint: u_farrow/g_rail[0].carry_reg[33]$_DFF_PN0_
   Path Group: clk_core
                                        8.9982   data required time
                                       -8.9394   data arrival time
                                        0.0587   slack (MET)

   mcc_channel, func hold, fast_1p32V_m40C
   Startpoint: nco_freq[28] (input port clocked by clk_core)
   Endpoint: freq[28]$_DFF_PN0_
                                        0.6518   data required time
                                       -0.7000   data arrival time
                                        0.0482   slack (MET)

   mcc_channel, shift setup, slow_1p08V_125C
   Startpoint: rst_n (input port clocked by scan_clk)
   Endpoint: u_hb2/g_rail[0].g_level[0].g_adder[0].b[11]$_DFF_PN0_
   Path Group: asynchronous
                                       39.8552   data required time
                                      -16.2207   data arrival time
                                       23.6345   slack (MET)

   mcc_channel, shift hold, fast_1p32V_m40C
   Startpoint: nco_freq[28] (input port clocked by scan_clk)
   Endpoint: freq[28]$_DFF_PN0_
                                        0.6518   data required time
                                       -0.7000   data arrival time
                                        0.0482   slack (MET)

   mcc_top, func setup, slow_1p08V_125C
   Startpoint: s_axil_araddr[5] (input port clocked by clk_cfg)
   Endpoint: u_regfile/s_axil_rdata[24]$_SDFFE_PN0P_
                                       18.1774   data required time
                                      -18.0447   data arrival time
                                        0.1327   slack (MET)

   mcc_top, func hold, fast_1p32V_m40C
   Startpoint: u_combiner/out_data[0]$_SDFF_PN0_
   Endpoint: u_estimator/g_carrier[2].capture_mu[7]$_DFF_P_
                                        1.3025   data required time
                                       -1.3767   data arrival time
                                        0.0741   slack (MET)

   mcc_top, shift setup, slow_1p08V_125C
   Startpoint: s_axil_awvalid (input port clocked by scan_clk)
   Endpoint: s_axil_awready (output port clocked by scan_clk)
                                       26.9324   data required time
                                      -21.8671   data arrival time
                                        5.0653   slack (MET)

   mcc_top, shift hold, fast_1p32V_m40C
   Startpoint: s_axil_wdata[14] (input port clocked by scan_clk)
   Endpoint: u_transfer/table_write_data[14]$_DFFE_PP_
                                        1.6530   data required time
                                       -1.6963   data arrival time
                                        0.0433   slack (MET)

The top's func hold path runs through a channel's Liberty view, from the
combiner's register back into the estimator's capture register.

Figures
=======

=====================================  ===================  ===================
Figure                                 mcc_channel          mcc_top
=====================================  ===================  ===================
Setup, slow corner                     +0.059 ns            +0.133 ns
Hold, worst mode and corner            +0.048 ns (func and  +0.043 ns (shift,
                                       shift, fast)         fast)
Cell area                              462,708 um2          361,191 um2
Routed utilization (own check)         52.2%                n/a
Synthesized cells                      31,037               16,246
Static IR drop, worst rail             0.141% (1.69 mV)     0.512% (6.14 mV)
Workload power, typical corner         40.49 mW             192.0 mW (with the
                                                            four channels)
Coverage, lines / branches             98.4 / 97.1%         98.6 / 97.9%
Mutants, all / control                 28 / 17              26 / 16
Gate-level runs                        24 of 24             24 of 24
DRC, LVS, antennas, routing            pass                 pass
=====================================  ===================  ===================

The project's checks on the same databases:

.. code-block:: text

   PASS scan shift;  PASS xprop
   PASS channel utilization, core less SRAMs and halos: 52.2% (goal 52%) (limit 50.0 to 54.0%)
   PASS plain channel between u_channel0 and u_channel1: 37.80 um (limit 0 to 40.00 um)
   PASS mcc_channel hold buffer share: 0.37%;  PASS mcc_top hold buffer share: 1.10% (limit under 8.0%)
   PASS slow skew in u_channel0, 2429 registers: 0.172 ns (limit 0.600 ns)
   PASS slow skew across the block, 12407 registers: 0.290 ns (limit 0.800 ns)
   PASS slow insertion in u_channel0 from u_channel0_clock_buffer/X: 1.879 ns (limit 2.700 ns)
   PASS slow insertion from port clk_core: 3.294 ns (limit 5.100 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.017 ns (limit 0.150 ns)
   PASS fast offsets of u_channel0 SRAM A_CLK, 3 pins, worst against plan: +0.100 ns (limit +-0.150 ns)
   PASS slow offsets of top estimator capture, 68 pins, worst against plan: +0.053 ns (limit +-0.150 ns)
   PASS slow mean clk_cfg - mean clk_core: 0.073 ns (limit +-0.800 ns)
   PASS func setup slow: WNS 0.065 ns;  PASS func hold fast: WNS 0.074 ns      (flat)
   PASS shift setup slow: WNS 5.065 ns; PASS shift hold fast: WNS 0.040 ns     (flat)
   handoff: 31 files in build/handoff/MANIFEST.tsv, run r12, commit 4d60a81
   PASS mcc_channel liberty: 390 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   PASS mcc_top liberty: 361 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   check-handoff: 12 sessions passed   (every slack within 0.04 ps of sign-off's)

The skew schedule report of this run is kept as ``r12_skew_schedule.rst``
(generated by ``checks/static/skew_schedule.py``; every one of its 46
figures and every scheduled pin passed) and the hand-off manifest as
``r12_handoff_manifest.tsv``.

Mutants by run
==============

The release runs' ``mutants/mutants.csv`` names the first run that failed on
each caught mutant. The channel's own bench caught 28 of 30 and 17 of 20;
``relock_next`` came first on 22 of them, ``full_scale`` on 5, ``lock`` on 4,
``table_reset`` on 6, ``impulse`` on 3 and ``table``, ``gaps``, ``marker``
and ``relock`` on the rest. ``table_error`` stuck at 0 (0) fails ``table``,
and the two mutants of the hold logic in this draw (9 and 104, in
``reset_retime``) fail ``table_reset``. Such changes cannot be seen through
the top, whose register file refuses the accesses that show them. In the top's draw the chained runs
caught five:

.. code-block:: text

   17 all      delay_sweep, then mu_ramp       u_channel0.u_farrow.u_sample_gate enable inverted
   29 all      delay_sweep, then mu_ramp       a carry bit of u_channel3.u_mixer stuck at 1
   30 all      marker, then boundary_target    '!at_boundary' stuck at 1 in g_carrier[1].repeated
   95 control  delay_sweep, then mu_ramp       u_channel2.u_control.lock_age[0] stuck at 1
   101 control marker, then boundary_target    period_marker inverted as out_mu's load condition

Before and after
================

=========================================  ==================  ==================
Figure                                     r10                 r12
=========================================  ==================  ==================
Top hold, shift, fast corner               +0.004 ns           +0.043 ns
Top setup, slow corner                     +0.196 ns           +0.133 ns
Channel setup, slow corner                 +0.366 ns           +0.059 ns
Top IR drop, fed at the straps' ends       0.467% (5.61 mV)    0.512% (6.14 mV)
Top's own power (total less 4 channels)    28.7 mW             30.1 mW
Channel mutants at a release               25 of 30            28 of 30
Channel power, top-level bench workload    32.2 mW             27.5 mW
Top cell area                              343,326 um2         361,191 um2
=========================================  ==================  ==================

The top's shift hold rose from +0.004 to +0.043 ns. Its ECO stage now
repairs hold with the shift constraints first, but in r12 that step found
nothing to do (+0.0451 ns before it). The tree itself changed: ``clk_cfg``
arrives 0.073 ns after ``clk_core`` on average at the slow corner, against
0.186 ns in r10, which is the margin that the AXI inputs had lacked in
shift. On r10's top the same step raised the path from +0.0036 to +0.0349
ns. The channel's setup fell from +0.366 to +0.059 ns, now on a path from
``u_control/phase`` into the Farrow's ``carry_reg``. The Farrow's clock
gates and the delay line's read changed in the RTL since r10, and the cause
of the lower margin was not traced further. The top grew by about 18,000
um2, with the estimator's interval check among the changes. r10's top IR figure
was made with the straps fed at their ends in a separate run of the same
sign-off configuration; r12's is that of the release run.

The channel's power is now taken on its own bench's workload run (2,000
samples with a delay of 10.25 samples and a +5 MHz NCO, one carrier at full
rate), where r10 took it from channel 0 inside the top-level bench. The two
figures (32.2 and 40.5 mW) are therefore not comparable, and the top's total
counts each channel at its own run's figure. To compare like with like,
sign-off's power check was run once more on r12's channel with the earlier
bench setting (the top-level bench's workload run, channel 0), in a scratch
checkout and not as part of the release: 27.51 mW, against 32.19 mW in r10
and 27.2 mW in r07. The Farrow's clock gates, open only while the channel's
reset clear is low, recovered the 5 mW that the first random-start fix had
cost.

=========================================  ========  ========  ========
Channel power, top-level bench workload    r07       r10       r12
=========================================  ========  ========  ========
Typical corner, channel 0                  27.2 mW   32.2 mW   27.5 mW
=========================================  ========  ========  ========

After this run
==============

Two top-level bench runs were extended after commit 4d60a81, from the answer
to the surviving mutants (bench and cases only). On commit 6ff31db, CI's
``signoff run signoff/mcc_top.toml --only lock,design,bench,mutants,coverage``
caught 28 of 30 and 16 of 20 top mutants, with 6 and 7 left in the draw over
all modules and 92, 97, 106 and 107 in control logic (see the design review,
*Survivors of the current draw*).

Antennas
========

Sign-off's antenna check passed at both levels. The kit's antenna deck, with
a diode counted only by its own area, was then run on the hand-off GDS of
the top with the channels merged (14 minutes on 4 threads). It flagged three
nets in the channel cell, so in all four copies, each gate pair reported at
every layer from Metal3 up:

.. code-block:: text

   marker: Ant.b_Metal3 in mcc_channel at (545.545, 797.93), cumulative ratio 224.4
   marker: Ant.b_Metal3 in mcc_channel at (859.995, 187.245), cumulative ratio 203.1
   marker: Ant.b_Metal3 in mcc_channel at (916.195, 187.245), cumulative ratio 207.4
   marker: Ant.b_Metal4 in mcc_channel at (545.545, 797.93), cumulative ratio 247.3
   ...
   FAIL antenna: 30 markers of the stricter deck

The gates lie inside ``u_delay_line/u_ram_low`` (near ``A_ADDR[6]``) and
``u_nco/u_table`` (near ``A_DIN[4]`` and ``A_DIN[9]`` and their byte-mask
nets). ``make check-antenna`` (commit 4ac6bdf) gave the lines above on this
GDS.

What was not run or is open
===========================

The kit's extra DRC rules and metal density were not run at either level,
and each level treats the one below as a black box (SRAMs, channels). The
power comes from a zero-delay simulation, so glitch power is left out.
Scan capture is not a signed-off mode.
