=====================================================
r28: marker path and reference window repaired
=====================================================

Run r28 is ``make signoff VARIANT=r28 SIGNOFF_OUT=build/signoff/r28`` on a
clean clone of commit 124c068. It laid out both levels again through their
antenna and timing ECO stages and signed them off whole and under
``--release``, in about one hour (11:33 to 12:35 on 15 cores). It is not a
signed-off run.

What changed
============

The RTL of 124c068 repairs four faults. The estimator judged a reference
pulse by the count of the cycle in which the registered pulse is seen, so
its window ran from ``W - 1`` early to ``W + 1`` late and an exact reference
never locked with ``REF_WINDOW`` 0. It now judges the count that the pulse
replaces. The delay line kept one marked address, so a marker written
before the last one was read replaced it (delay 16 samples or more). It now
keeps a valid bit and an offset for each aligned block of 16 addresses, and
a lapped entry (331 registers). The channel's marker delay held one count
and one ``mu``, so markers 16 samples apart were lost while the delay
stepped down, and a relock two cycles before a marker's exit let the marker
out without its sample. Two slots now carry a count and a ``mu`` each, the
counts clear when the lock drops and ``out_frame`` has the sample's own
output condition. Two constraint reasons were corrected.

Results
=======

.. code-block:: text

   channel, whole:  FAIL  goals  3 of 4 items passed
                      fail cell_area_um2: 4.9367e+05 (at most 4.636e+05)
   SIGNOFF FAIL mcc_channel (not signed off): 27 passed; failed: goals
   channel, release: SIGNOFF FAIL mcc_channel (not signed off): 28 passed; failed: goals
   top, whole:      fail mcc_channel: build/signoff/r28/mcc_channel/report.json says FAIL
   SIGNOFF FAIL mcc_top (not signed off): 28 passed; failed: levels
   top, release:    SIGNOFF FAIL mcc_top (not signed off): 29 passed; failed: levels
   FAIL channel utilization, core less SRAMs and halos: 55.6% (goal 52%) (limit 50.0 to 54.0%)

=============================  ===================  ===================
Figure                         r26 (f995f02)        r28 (124c068)
=============================  ===================  ===================
Channel setup / hold           +0.041 / +0.038 ns   +0.046 / +0.036 ns
Top setup / hold               +0.192 / +0.029 ns   +0.085 / +0.053 ns
Channel cell area              453,524 um2          493,670 um2
Top cell area                  355,798 um2          357,490 um2
Channel utilization, routed    51.1%                55.6%
Channel power, typical         25.778 mW            28.049 mW
Block power, typical           122.51 mW            131.44 mW
Mutants, release runs          passed               passed, both levels
=============================  ===================  ===================

The channel's mutant survivors under ``--release`` are ``freq`` never reset
(``mcc_channel.sv``), ``u_delay_line.block_offset`` never reset (the new
store, whose offsets are read only behind their valid bits) and
``u_hb1.out_valid`` never reset. They stand as listed weaknesses.

The marker store is the cause of the area, utilization and power rise:
synthesis of the CI channel grew from 629,113 to 660,637 um2 (SRAMs
included) and 31,182 to 32,955 cells, and the placed CI channel from 49.1%
to 53.3%. With the channel's area goal listed in ``signoff/pending``, both
levels read SIGNOFF OPEN on r28's databases (a sign-off run afterwards in
the clone, not recorded).

Own checks
==========

The stricter antenna deck found no marker, the scan flush passed on all 20
chains (14,026 flops) and the four-state run passed. The routed utilization
miss stopped ``make check-static``, so the clock and flat checks ran
afterwards on r28's databases with ``make -k check-static``:

.. code-block:: text

   PASS mcc_channel hold buffer share: 0.92% (limit under 8.0%)
   PASS mcc_top hold buffer share: 1.64% (limit under 8.0%)
   FAIL slow skew in u_channel0, 2810 registers: 0.624 ns (limit 0.600 ns)
   PASS slow skew across the block, 13955 registers: 0.718 ns (limit 0.800 ns)
   PASS slow insertion from port clk_core: 4.382 ns (limit 5.100 ns)
   PASS slow channel clock pins at their first cells, max - min: 0.094 ns
   FAIL slow offsets of top estimator capture, 68 pins, worst against plan: +0.264 ns (limit +-0.150 ns)
   PASS func setup slow: WNS 0.051 ns, TNS 0.000 ns, 0 failing endpoints
   PASS func hold fast: WNS 0.018 ns, TNS 0.000 ns, 0 failing endpoints
   PASS shift hold fast: WNS 0.018 ns, TNS 0.000 ns, 0 failing endpoints

The channel's latest unscheduled registers are the delay line's read-data
registers at the SRAM pins (4.178 ns) and its earliest one register of
HB1's history (3.554 ns). The late estimator captures are carrier 0's
``capture_mu[14]`` and ``[15]`` (+0.664 ns against the +0.40 ns plan).
Neither was repaired in this run.

What failed or went unchecked
=============================

No hand-off set was made, because the skew schedule that it needs comes from
the clock check, which the utilization miss had stopped; ``make signoff``
now runs every own check with ``make -k``. ``make worst-paths``,
``make drc-extra`` and ``make density-report`` were not run on r28. The
bench of r28's commit had the new channel tests but not the top's, which
landed after it (1c27569). Layout picture: ``runs/r28_block_gds.png``.
