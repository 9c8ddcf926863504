=========================================
r14: release 1.0, make signoff
=========================================

``make signoff VARIANT=r14 SIGNOFF_OUT=build/signoff/r14`` ran on a clean
clone of commit 193df97 with an empty ``build/``, on 8 threads a flow step.
It built both levels to GDS, passed each through the ECO stage and the top
through the new antenna ECO, signed both off whole and under ``--release``,
ran the stricter antenna check, the project's own checks, and built and
checked the hand-off set. It took 2 hours 11 minutes (17:01:22 to 19:12:15)
and ended with exit status 0. Both levels passed sign-off whole and under
``--release``, and every own check passed. This run is **release 1.0**, at
commit 193df97.

Against r13 (record *r13: SRAM antenna diodes, make signoff*) two things
changed, both in the flow and none in the RTL or the bench:

* The top's ECO now ends with ``make top-antenna-eco``: the kit's antenna
  deck, with a diode counted only by its own area and the limit lowered by
  10% (to 180), runs on the routed top's GDS with the channels merged; each
  gate that it flags in the top gets a diode on every signal input of its
  cell, the changed nets are routed again, and the flow's final report and
  GDS follow. OpenROAD's own check reads each layer on its own with the
  driver's diffusion counted, so it could not find the net of r13 (62.6 at
  the gate against the deck's cumulative 200.1).
* ``make signoff`` runs at most 14 threads at once. The top's release run
  now runs beside the antenna check alone, and the own checks follow it. In
  r13 the top's release run shared the machine with the own checks and the
  other level's release run, and the proof that sets the top's mutant 100
  aside ran out of its 33-s CPU budget (27.8 s into its search, where the
  whole run's proof had ended at 23.0 s). In r14 both runs set it aside.

The channel's flow inputs are those of r13, and its ECO printed the same
lines; the top's flow up to its ECO did too.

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
   antenna: 26 gate areas in mcc_top written to .../antenna_eco/r14_eco/markers.txt
   antenna eco: marker at (1666.250, 809.640), ratio 200.1, on u_estimator/_07352_ (sg13g2_mux2_1)
   ... (12 more cells flagged at 181.6 to 197.1, two gate areas each)
   antenna eco: 26 diodes, 26 nets rerouted

   SIGNOFF PASS mcc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mcc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mcc_top: 31 passed; not applicable: frozen, rebuilt, faults               (--release)

   PASS antenna: no marker of the stricter deck

``signoff/pending`` is empty, and the bench has no pending list. The antenna
ECO's deck also reported gate areas inside the channels at 180 or more and
under 200; they are below the limit and the top's ECO leaves them. The 26
diodes sit on the inputs of 13 cells: ``u_estimator/_07352_`` (the net of
r13), buffers and gates in ``u_estimator``, ``u_loop`` and ``u_transfer``,
two scan flops (all four inputs each, the reset and scan enable included),
and the input buffer of ``s_axil_araddr[11]``. Sign-off's setup and hold
after them are within 1 ps of r13's.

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
                                       18.2364   data required time
                                      -18.1809   data arrival time
                                        0.0555   slack (MET)

   mcc_top, func hold, fast_1p32V_m40C
   Startpoint: u_combiner/out_data[4]$_SDFF_PN0_
   Endpoint: u_estimator/g_carrier[2].capture_mu[13]$_DFF_P_
                                        1.2958   data required time
                                       -1.3506   data arrival time
                                        0.0548   slack (MET)

   mcc_top, shift setup, slow_1p08V_125C
   Startpoint: s_axil_awvalid (input port clocked by scan_clk)
   Endpoint: s_axil_awready (output port clocked by scan_clk)
                                       26.9370   data required time
                                      -21.7613   data arrival time
                                        5.1756   slack (MET)

   mcc_top, shift hold, fast_1p32V_m40C
   Startpoint: s_axil_wdata[14] (input port clocked by scan_clk)
   Endpoint: u_transfer/table_write_data[14]$_DFFE_PP_
                                        1.6556   data required time
                                       -1.6819   data arrival time
                                        0.0263   slack (MET)

Figures
=======

=====================================  ===================  ===================
Figure                                 mcc_channel          mcc_top
=====================================  ===================  ===================
Setup, slow corner                     +0.166 ns            +0.055 ns
Hold, worst mode and corner            +0.049 ns (func and  +0.026 ns (shift,
                                       shift, fast)         fast)
Cell area                              463,601 um2          361,682 um2
Routed utilization (own check)         52.2%                n/a
Synthesized cells                      31,037               16,246
Static IR drop, worst rail             0.141% (1.70 mV)     0.509% (6.11 mV)
Workload power, typical corner         40.50 mW             192.3 mW (with the
                                                            four channels)
Coverage, lines / branches             98.4 / 97.1%         98.6 / 97.9%
Mutants, whole run, all / control      27 / 17              28 / 16
Mutants at the release, all / control  28 / 17              28 / 16
DRC, LVS, antennas, routing            pass                 pass
=====================================  ===================  ===================

The bench figures of the top: one composite sample per cycle, and a latency
of 30 cycles beyond the delay and the filters' group delay on every carrier.

The project's checks on the same databases:

.. code-block:: text

   PASS antenna: no marker of the stricter deck
   PASS scan shift (20 chains, 12,583 flops);  PASS xprop
   PASS channel utilization, core less SRAMs and halos: 52.2% (goal 52%) (limit 50.0 to 54.0%)
   PASS plain channel between u_channel0 and u_channel1: 37.80 um (limit 0 to 40.00 um)
   PASS mcc_channel hold buffer share: 0.37%;  PASS mcc_top hold buffer share: 1.08% (limit under 8.0%)
   PASS slow skew in u_channel0, 2429 registers: 0.177 ns (limit 0.600 ns)
   PASS slow skew across the block, 12407 registers: 0.340 ns (limit 0.800 ns)
   PASS fast skew across the block, 12407 registers: 0.102 ns (limit 0.800 ns)
   PASS slow insertion in u_channel0 from u_channel0_clock_buffer/X: 1.876 ns (limit 2.700 ns)
   PASS slow insertion from port clk_core: 3.305 ns (limit 5.100 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.006 ns (limit 0.150 ns)
   PASS fast channel clock pins at their first cells, max - min: 0.004 ns (limit 0.150 ns)
   PASS fast offsets of u_channel0 SRAM A_CLK, 3 pins, worst against plan: +0.099 ns (limit +-0.150 ns)
   PASS slow offsets of top estimator capture, 68 pins, worst against plan: +0.087 ns (limit +-0.150 ns)
   PASS slow mean clk_cfg - mean clk_core: 0.126 ns (limit +-0.800 ns)
   PASS func setup slow: WNS 0.056 ns;  PASS func hold fast: WNS 0.052 ns      (flat)
   PASS shift setup slow: WNS 5.176 ns; PASS shift hold fast: WNS 0.025 ns     (flat)
   manifest: 31 entries, run r14, commit 193df97
   PASS mcc_channel liberty: 390 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   PASS mcc_top liberty: 361 arcs alike at slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   check-handoff: 12 sessions passed   (every slack within 0.05 ps of sign-off's)

The skew schedule report of this run is kept as ``r14_skew_schedule.rst``
(generated by ``checks/static/skew_schedule.py``, every figure and every
scheduled pin passed), the hand-off manifest as ``r14_handoff_manifest.tsv``,
sign-off's recorded figures as ``signoff.csv``, and the picture of the whole
block from the top's GDS as ``r14_block_gds.png``.

Before and after
================

=========================================  ==================  ==================
Figure                                     r13                 r14
=========================================  ==================  ==================
Markers of the stricter antenna deck       8 (1 net at the     0
                                           top, 200.1)
Top setup, slow corner                     +0.055 ns           +0.055 ns
Top hold, shift, fast corner               +0.027 ns           +0.026 ns
Top cell area                              361,541 um2         361,682 um2
Top mutants at the release, control        15 of 20            16 of 20
Run time                                   1 h 52 min          2 h 11 min
=========================================  ==================  ==================

The 26 diodes add 141 um2 to the top. The antenna ECO took 18 minutes of
the run (18:07 to 18:25), 13 of them in the deck. From the top's views to the
end, sign-off, the own checks and the hand-off took 46 minutes, against 47
in r13, with the top's release run apart from the own checks.

Mutants
=======

The channel's whole run left the NCO octant without reset (29) undecided:
its proof reached the limit of 8 time frames within its 20-s CPU budget. The
release run proved it equivalent, as r12's draw had. The survivors of both
draws at both levels are those that the *Turracher-MCC design review*
argues under *Survivors of the current draw*.

What was not run or is open
===========================

Sign-off leaves the kit's extra DRC rules out at either level, as at a
release of over 10,000 cells, and each level treats the one below as a black
box (SRAMs, channels). The power comes from a zero-delay simulation, so
glitch power is left out. Scan capture is not a signed-off mode.

After the run, two reports for chip integration read its GDS (commit
fcf44c7 added them; they are not part of ``make signoff``):

* ``make density-report`` ran the kit's density deck on the hand-off GDS
  (``r14_density.rst``). The block carries no fill, and its own shapes are
  below every minimum density: global Activ 32.5%, Metal1 26.0%, Metal2 to
  Metal5 6.7 to 15.7% against 35%, TopMetal1 and TopMetal2 6.9 and 12.6%
  against 25%. The chip's fill must cover the block.
* ``make drc-extra`` ran the kit's ``run_drc.py`` with its extra rules,
  density aside, on each level's GDS (``r14_drc_extra_channel.rst``, 44
  minutes; ``r14_drc_extra_top.rst``, 1 hour 49 minutes). Its maximal rule
  set and 36 of its 37 rule tables found nothing. The offgrid table found
  1,536 ``metal1_pin_Offgrid`` markers in the channel and 6,144 in the top,
  all inside the kit's SRAM macros, whose Metal1 pin shapes lie off the
  5 nm grid.
