==============================================
r16: release 1.1, composite back-off ECO
==============================================

``make signoff VARIANT=r16 SIGNOFF_OUT=build/signoff/r16`` ran on a clean
clone of commit 6fb3759 with an empty ``build/``. It rebuilt release 1.0's
levels to GDS through their ECO stages, ran the back-off ECO on the routed
top (``make eco-top``), signed off the channel and the ECO's top whole and
under ``--release``, ran the stricter antenna check, the project's own checks
on the ECO's database, and built and checked the hand-off set. It took
1 hour 33 minutes (02:54 to 04:27) and ended with exit status 0. Every sign-off run passed and
every own check passed. One margin that release 1.1 must keep was missed:
flat shift-mode hold at the fast corner is +0.018 ns, under +0.020 ns
(below), so release 1.1 was not signed off by this run. Run r17, with the
level's timing ECO stage added on the back-off top, kept every margin
(record *r17: release 1.1, with the timing ECO stage*).

An earlier clean run, r15 (commit f6e3995), stopped in the ECO's antenna
step: the step named its diodes ``eco_antenna_N``, which release 1.0's own
antenna ECO had already used, so the second diode could not be created.
Commit 6fb3759 gives the diodes a prefix (``ANTENNA_ECO_PREFIX``), which
stays ``eco_antenna_`` for release 1.0. r15's databases up to that step
were used to preview the rest of the run, which r16 then repeated.

Release 1.0 rebuilt
===================

Release 1.0's RTL is untouched. r16 rebuilt its channel and top exactly:
the routed DEF of each level after its ECO stages (``r16_eco`` against
r14's ``r14_eco``) has the same checksum, and the release top's antenna
ECO again placed 26 diodes.

The ECO
=======

``make eco-cones`` compared the two synthesized netlists before the ECO,
which gave the ECO's size and, from it, its targets:

.. code-block:: text

   endpoints compared: 3449, proven unchanged: 3376
   changed endpoints: 73
   new registers: 8
   cone cells: 1303
   tie cells: 8
   cells added before repair: 1319

The 73 endpoints are the 32 bits of ``out_data``, ``clipped``, the 38 bits
of the first pair sums (the bias), and bits 24 and 25 of the read data. The
8 registers are the two ``OUT_SHIFT`` flops, the two stages of the shift in
the combiner, and the new top bit of the first pair sum of I and Q.

.. code-block:: text

   functional eco: 1433 cells added, 829 cells removed, 123 taps left out, 114 kept
   functional eco: placed, setup -1.7744 ns, hold 0.0493 ns (placement parasitics)
   functional eco: 1534 cells added, 829 removed, 2785 nets rerouted
   functional eco: after global route, setup -0.2352 ns, hold -0.1620 ns
   functional eco: after the second repair, setup 0.2750 ns, hold -0.1620 ns
   eco_except: the 829 removed cells are exactly those excepted in signoff/mcc_top_eco.toml
   antenna eco: 8 flagged gate areas
   antenna eco: 4 diodes, 4 nets rerouted

The antenna step flagged three new cells and one release cell,
``u_regfile/fanout3415``, whose net the router had moved (ratios 180.4 to
195.0 against the stricter deck's 180).
Every new flop took its clock from a leaf of its own module's tree with
room for one load, and joined the chain of the nearest release flop on that
clock.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS mcc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mcc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mcc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS mcc_top_eco: 32 passed; not applicable: rebuilt, faults                  (--release)
   PASS antenna: no marker of the stricter deck

Frozen figures and goals of the ECO's top (whole run):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 829 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        10 of 10 items passed
   cells_added=1577 cells_removed=829 cells_resized=0 cells_moved=0 nets_rerouted=3203

Worst paths of the ECO's top, each mode:

.. code-block:: text

   func setup, slow   +0.0740  u_estimator/marker_pending[0] to u_estimator/selected_target[12]
   func hold, fast    +0.0546  u_combiner/out_data[4] to u_estimator/g_carrier[2].capture_mu[13]
   shift setup, slow  +5.0430  s_axil_awvalid to s_axil_awready
   shift hold, fast   +0.0243  s_axil_wdata[14] to u_transfer/table_write_data[14]

The worst setup path is release 1.0's (+0.128 ns in r14): the router
rerouted release nets around the new cells, and this path's ``fanout3942``
net now carries 168 fF. The worst new path, ``input_shift[1]`` into the
first pair sum, has +0.132 ns, and the read-back of ``CONTROL`` +0.159 ns
(``s_axil_araddr[4]`` to ``s_axil_rdata[27]``).

Own checks
==========

Every own check passed on the ECO's database:

.. code-block:: text

   chain 16: length 1117, 0 of 11730 bits differ, limit 0, PASS
   chain 17: length 1115, 0 of 11732 bits differ, limit 0, PASS
   chain 18: length 266, 0 of 12581 bits differ, limit 0, PASS
   chain 19: length 269, 0 of 12578 bits differ, limit 0, PASS
   total: 12591 flops on chains, limit 12591 scan flops in the netlists, PASS
   PASS xprop
   PASS func setup slow: WNS 0.074 ns
   PASS func hold fast: WNS 0.048 ns
   PASS shift setup slow: WNS 5.043 ns
   PASS shift hold fast: WNS 0.018 ns   (check limit 0; under the +0.020 ns margin)
   PASS slow skew across the block, 12415 registers: 0.353 ns (limit 0.800 ns)
   PASS fast skew across the block, 12415 registers: 0.106 ns (limit 0.800 ns)
   PASS mcc_top hold buffer share: 1.06% (limit under 8.0%)
   PASS channel utilization, core less SRAMs and halos: 52.2% (goal 52%)
   handoff: 31 files in build/handoff/MANIFEST.tsv, run r16, commit 6fb3759
   check-handoff: 12 sessions passed   (every slack within 0.05 ps of sign-off)

Against r14 the scan chains 16 to 19 grew by 4, 2, 0 and 2 flops. The hand-off
set (``runs/r16_handoff_manifest.tsv``) has the same 31 files; the top's
LEF and the channel's LEF, Liberty and netlist are byte-identical to r14's,
and the channel's GDS differs only in its dates.

Before and after
================

======================================  ==============  ==============
Figure                                  r14 (1.0)       r16 (1.1)
======================================  ==============  ==============
Top setup, slow corner                  +0.055 ns       +0.074 ns
Top hold, worst                         +0.026 ns       +0.024 ns
Flat setup, func                        +0.056 ns       +0.074 ns
Flat hold, func, fast                   +0.052 ns       +0.048 ns
Flat hold, shift, fast                  +0.025 ns       +0.018 ns
Read-back of ``CONTROL``, worst         +0.055 ns       +0.159 ns
Top cell area                           361,682 um2     368,915 um2
Top synthesized cells                   16,246          16,610
Top IR drop                             0.509%          0.522%
Power, block                            192.3 mW        192.5 mW
Top coverage, lines / branches          98.6% / 97.9%   98.6% / 98.0%
Top mutants (release run)               28 / 16         28 / 16
Block skew, slow / fast                 0.340 / 0.102   0.353 / 0.106
Top hold buffers                        1.08%           1.06%
Scan chains 16 to 19                    1,113 1,113     1,117 1,115
                                        266 267         266 269
======================================  ==============  ==============

What failed or went unchecked
=============================

* Flat shift-mode hold at the fast corner is +0.018 ns, under the +0.020 ns
  that release 1.1 must keep (``signoff/pending``, ``flat_timing_hold_margin``).
  The path, ``s_axil_wdata[14]`` to ``u_transfer/table_write_data[14]``, is
  release 1.0's. The ECO's rerouting moved the mean ``scan_clk`` arrival,
  from which the shift-mode port delays count, from 1.486 to 1.476 ns, and
  the capture clock 4 ps earlier. Sign-off of the top reads +0.024 ns. The
  fix is the level's own timing ECO stage, whose shift hold repair keeps
  0.03 ns, run on the back-off top after its ECO. ``make eco-top`` runs it
  since this run, and on r15's database it raised flat shift hold to
  +0.048 ns (record *t17: the timing ECO stage on the back-off top*).
* The bench does not time an ``ENABLE`` change mid-traffic against the
  model, because the model does not follow a channel's relock.
* Sign-off leaves out the kit's extra DRC rules and density, as in release
  1.0. ``make drc-extra`` and ``make density-report`` were not run on r16's
  GDS.
