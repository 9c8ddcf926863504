=====================================================
r18: release 1.1's power by unit, and register loads
=====================================================

Every power figure here is from release 1.1's run r17 (commit ee8af0b), at
the typical corner (``typ_1p20V_25C``), as r17's sign-off computed it on each
level's workload: the channel's from the channel bench's
``+test=workload`` (sign-off variant ``r17_eco``), the top's from the top
bench's ``+test=workload`` (``r17_eco_backoff_eco``). Nothing was run again
in OpenROAD: the two scripts below only regroup r17's per-instance power.
The load rates are from RTL runs of the same two workloads, made for this
record.

What was run
============

From the root of r17's clean clone of ee8af0b (its sign-off output in
``build/signoff/r17``), running this commit's two scripts (given by their
path in this repository); the wrappers and builds stay in ``build/power``:

.. code-block:: text

   python3 checks/static/power_breakdown.py build/signoff/r17/mcc_channel/power
   python3 checks/static/power_breakdown.py build/signoff/r17/mcc_top_eco/power \
       --partition mcc_channel=build/signoff/r17/mcc_channel
   python3 checks/static/load_rates.py --level channel --src . \
       --work build/power/channel --power build/signoff/r17/mcc_channel/power
   python3 checks/static/load_rates.py --level top --src build/eco/src \
       --work build/power/top --power build/signoff/r17/mcc_top_eco/power \
       --channel-power build/signoff/r17/mcc_channel/power

``power_breakdown.py`` groups ``instances.tsv`` by unit (the first level of
the instance name, or a unit the flat name names, else ``(glue)``) and by
OpenSTA's power group from ``clocks.log``, checks the totals against
``report.json`` (all within 0.001 mW), and splits the clock network by role
from the routed netlist. ``load_rates.py`` finds the RTL register groups,
writes a wrapper top under ``--work`` that instantiates the bench unchanged
and counts, at each falling clock edge, the groups whose value changed, and
builds it with Verilator 5.046 (4 jobs; channel 13 s, top 6 minutes, runs
0.2 s and 1.7 s). The top used the patched copy of ``make eco-source``, as
r17 did. Both runs passed their bench (``BENCH PASS``). The window is the
whole run, as sign-off's power step counted it: 10,767 ``clk_core`` cycles
for the channel (the channel locked in 8,080), 32,972 ``clk_core`` and
16,486 ``clk_cfg`` cycles for the top (``u_channel0`` locked in 8,266, the
stream; before it the bench loads the four NCO tables). *Rate* below is over
the whole run, *locked* over the locked cycles only.

Power by unit
=============

Channel, 40.50 mW (mW):

============  =============  =========  =============  ==========  =====
Unit          Clock network  Registers  Combinational  SRAM/macro  Total
============  =============  =========  =============  ==========  =====
(glue)                12.00       0.43           0.38        0.00  12.81
u_mixer                0.00       2.03           3.63        0.00   5.65
u_nco                  0.00       1.38           0.32        3.78   5.47
u_farrow               1.91       1.68           1.82        0.00   5.40
u_hb1                  0.00       3.52           1.32        0.00   4.84
u_hb2                  0.00       2.84           1.32        0.00   4.16
u_delay_line           0.09       0.87           0.21        0.79   1.97
u_control              0.00       0.18           0.00        0.00   0.18
------------  -------------  ---------  -------------  ----------  -----
Total                 14.00      12.92           9.01        4.57  40.50
============  =============  =========  =============  ==========  =====

Top, 192.53 mW = 30.52 mW of its own + 4 x 40.50 mW (each ``mcc_channel``
counts with its own run's power, as sign-off counts it). The ``u_channelN``
rows hold the top's buffers on each channel's clock branch (named after the
channel) and the channel itself as a macro:

===================  =============  =========  =============  ==========  ======
Unit                 Clock network  Registers  Combinational  SRAM/macro   Total
===================  =============  =========  =============  ==========  ======
u_channel0..3, each           0.16       0.00           0.00       40.50   40.66
(glue)                       14.58       0.00           0.17        0.00   14.75
u_estimator                   0.00       5.70           0.41        0.00    6.11
u_loop                        0.00       3.32           0.55        0.00    3.87
u_combiner                    0.00       1.72           0.22        0.00    1.94
u_ingress                     0.00       1.15           0.19        0.00    1.34
u_regfile                     0.00       1.24           0.06        0.00    1.30
u_transfer                    0.00       0.49           0.03        0.00    0.52
resets, clock muxes           0.01       0.04           0.00        0.00    0.05
-------------------  -------------  ---------  -------------  ----------  ------
Total                        15.23      13.66           1.63      162.01  192.53
===================  =============  =========  =============  ==========  ======

The ten largest unit and group pairs (r17, mW and share of the level's own
power):

====  ========================  =====  =====  =================================  =====  =====
Rank  Channel                   mW     Share  Top (own 30.52 mW)                 mW     Share
====  ========================  =====  =====  =================================  =====  =====
1     (glue) clock network      12.00  29.6%  (glue) clock network               14.58  47.8%
2     u_nco SRAM                 3.78   9.3%  u_estimator registers               5.70  18.7%
3     u_mixer combinational      3.63   9.0%  u_loop registers                    3.32  10.9%
4     u_hb1 registers            3.52   8.7%  u_combiner registers                1.72   5.6%
5     u_hb2 registers            2.84   7.0%  u_regfile registers                 1.24   4.1%
6     u_mixer registers          2.03   5.0%  u_ingress registers                 1.15   3.8%
7     u_farrow clock network     1.91   4.7%  u_loop combinational                0.55   1.8%
8     u_farrow combinational     1.82   4.5%  u_transfer registers                0.49   1.6%
9     u_farrow registers         1.68   4.1%  u_estimator combinational           0.41   1.3%
10    u_nco registers            1.38   3.4%  u_combiner combinational            0.22   0.7%
====  ========================  =====  =====  =================================  =====  =====

Clock network and registers carry 66% of the channel's and 95% of the
top's own power. A flip-flop's power is almost all internal (12.14 of 12.92
mW in the channel, 13.43 of 13.66 mW at the top), most of it at its clock
pin: a ``clk_core`` flip-flop that holds its value takes about 5.4 uW (the
estimator's), and the leaf clock buffers add about 3.1 to 3.3 uW per clock
pin they drive.

Registers by unit
=================

Flip-flops from r17's routed netlists; *leaf clock* shares each leaf buffer's
power among the units of the clock pins it drives; rates are weighted by
bits (r18 RTL runs).

============  ==========  ======  ==========  ==========  =====  ======
Channel       Flip-flops  mW      Leaf clock  Gated ffs   Rate   Locked
============  ==========  ======  ==========  ==========  =====  ======
u_hb1                683    3.52        2.47           0  0.289   0.385
u_farrow             552    1.68        1.04         552  0.345   0.459
u_hb2                465    2.84        1.67           0  0.603   0.804
u_mixer              288    2.03        1.15           0  0.745   0.992
u_nco                187    1.38        0.67           0  0.633   0.759
u_delay_line         180    0.87        0.74          33  0.155   0.207
(glue)                68    0.43        0.22           0  0.394   0.525
u_control             33    0.18        0.13           0  0.047   0.063
Total               2456   12.92        8.09         585
============  ==========  ======  ==========  ==========  =====  ======

============  ==========  ======  ==========  ==========  =====  ======
Top           Flip-flops  mW      Leaf clock  Gated ffs   Rate   Locked
============  ==========  ======  ==========  ==========  =====  ======
u_estimator         1063    5.70        3.45           0  0.025   0.025
u_loop               616    3.32        2.06           0  0.034   0.107
u_regfile            478    1.24        0.85           0  0.002   0.000
u_combiner           296    1.72        1.01           0  0.213   0.851
u_ingress            185    1.15        0.63           0  0.231   0.890
u_transfer           121    0.49        0.33           0  0.049   0.000
resets                 8    0.04        0.05           0  0.000   0.000
Total               2767   13.66        8.53           0
============  ==========  ======  ==========  ==========  =====  ======

The top's leaf clock total holds 0.12 mW at the four channel clock pins.

``u_regfile`` and the cfg half of ``u_transfer`` run on ``clk_cfg``; their
rates are per ``clk_cfg`` cycle. Only ``delay_line.sv`` (``u_hold_gate``:
``hold_data``, ``hold_frame``) and ``farrow_interpolator.sv`` (five gates,
all 16 groups) put registers behind a ``clock_gate``; the top has none.

Load rates by group, from the locked rate (per group in the scripts'
output; *(g)* marks a gated group):

* Every cycle: ``u_mixer`` (all, 288 flip-flops, 2.03 mW); ``u_hb2``
  ``pre_sum``, ``sum_reg``, ``carry_reg``, ``rail_out`` (282, 1.79 mW);
  ``u_nco`` ``phase``, ``table_word``, ``sine``, ``cosine`` (96, 0.74 mW); the
  channel's ``out_i``/``out_q``; ``u_farrow`` ``sum_reg``/``carry_reg`` (g);
  the phase and valid strobes. At the top: ``u_ingress`` port and
  ``channel_sample`` registers and ``u_combiner`` datapath while the stream
  runs, ``u_estimator`` ``count``/``boundary_turn``/``boundary_carrier`` and
  ``u_loop`` ``turn``, ``picked_carrier``, ``picked_delay``, ``distance`` and
  ``distance_carrier`` always (19 groups, 517 flip-flops, 3.14 mW). ``u_nco``
  ``access_*`` (45 flip-flops, 0.40 mW) load every cycle on the channel bench
  only, which drives random table fields every cycle; on the top bench they
  load only with a table access.
* Three in four: ``u_farrow`` ``partial`` (g).
* Half rate: ``u_hb1`` ``pre_sum``, ``sum_reg``, ``carry_reg``, ``rail_out``
  (354 flip-flops, 1.87 mW); ``u_hb2`` ``history`` (180, 1.02 mW); the delay
  line's port schedule (``ram_*``, enables, ``read_pending``, ``shift``,
  ``hold_full``); ``hold_data`` (g) and ``u_farrow`` ``factor`` (g).
* Sample rate, 1 in 4: ``u_hb1`` ``history`` (324 flip-flops, 1.61 mW, the
  largest single group); the delay line's pointers; the Farrow history,
  ``centre``, ``d1_*`` and output registers (g, 348 flip-flops, 0.68 mW).
* Under 1 in 4: the delay line's ``low_data``/``high_data`` (64, 0.31 mW,
  about 1 in 8) and ``marker_count``.
* Once per frame, on a configuration write or a table access (under 0.01
  locked): the channel's ``freq`` (32, 0.17 mW), ``mu``, ``delay``, the
  markers, ``out_mu``, ``table_read_data``; at the top ``u_regfile`` (all 478,
  1.24 mW), ``u_transfer`` (121, 0.49 mW), the estimator apart from its
  counter (1,035, 5.52 mW: marker and error pipeline, interval boundaries,
  thresholds) and the loop apart from its round-robin pick (551, 2.93 mW:
  update sequence, ``integral``, ``correction``, ``delay_setting``). The top's
  workload sends no ``tref_pulse``, so the reference never locks and neither
  pipeline runs; in use they run once per marker and carrier, once per frame
  (1,228,800 cycles at the reset ``FRAME_LENGTH``).

Ungated groups at or under half rate (locked), r17 power:

====================  ======  ==========  =====
Level, unit           Groups  Flip-flops  mW
====================  ======  ==========  =====
channel u_hb1              5         678   3.48
channel u_hb2              2         180   1.02
channel u_delay_line      24         146   0.74
channel u_nco              9          45   0.24
channel (glue)             1          32   0.17
channel u_control          7          31   0.16
channel, all              48        1112   5.82
top u_estimator           56        1035   5.52
top u_loop                17         551   2.93
top u_regfile             19         478   1.24
top u_transfer            21         121   0.49
top u_combiner             6          42   0.22
top u_ingress              8          15   0.08
top resets                 8           8   0.04
top, all                 135        2250  10.52
====================  ======  ==========  =====

That is 45% of the channel's and 77% of the top's register power, before
their share of leaf clock power. All 135 groups at the top change in under
1% of the stream's cycles.

Clock network
=============

r17, by the role of each cell in the routed netlist (leaf: drives register,
SRAM or partition clock pins; trunk: only clock cells; dummy load: nothing):

=========  ========  ==========  =====  ============================================  =====
Level      Clock     Role        Cells  Cell types                                    mW
=========  ========  ==========  =====  ============================================  =====
channel    clk       leaf          410  403 buf_16, 7 buf_2                            8.09
channel    clk       trunk         248  227 buf_16, 21 buf_2                           5.10
channel    clk       dummy load    172  120 inverters, 29 buf_16, 23 buf_8             0.78
channel    clk       gate            6  slgcp_1                                        0.03
top        clk_core  leaf          318  291 buf_16, 27 buf_2                           7.55
top        clk_core  trunk         252  160 buf_16, 91 buf_2, 1 mux2_2                 5.39
top        clk_core  dummy load     55  33 buf_16, 19 inverters, 3 buf_8               0.62
top        clk_cfg   leaf           76  76 buf_16                                      0.97
top        clk_cfg   trunk          50  32 buf_16, 17 buf_2, 1 mux2_2                  0.60
top        clk_cfg   dummy load     27  9 buf_16, 16 inverters, 2 buf_8                0.09
=========  ========  ==========  =====  ============================================  =====

Leaf cells take 58% of the channel's clock power and 56% of the top's, the
trunk 36% and 39%, dummy loads 6% and 5%. Every tree buffer is
``sg13g2_buf_16`` (neither level's flow sets ``CTS_BUF_LIST``); a
``clkbuf_leaf`` buffer drives at most eight register clock pins (6.7 on
average in the channel, 7.5 at the top) and takes about 24 uW. The ``buf_2``
cells are the flow's scheduled delays: at the channel ``loop_clock_delay``
(28, 0.10 mW); at the top ``capture_clock_delay`` (108, 0.37 mW),
``cfg_clock_delay`` (17, 0.03 mW) and the root chain.

The root at the top: ``clk_core`` passes ``u_core_clock_mux`` (0.009 mW), then
ten ``sg13g2_buf_2``, ``core_clock_delay_10`` to ``_1`` (placed by
``schedule_behind`` in ``top_cts.tcl``), ahead of ``clkbuf_0_core_clk`` and
the top's register tree. They take 0.032 mW in all and delay the tree by 1.112
ns at the slow corner (0.697 ns typical, 0.471 ns fast, from the ``func``
setup reports). They are buffers, not delay cells: no delay cell is on a clock
net, and the top's 236 ``sg13g2_dlygate4sd3_1`` are hold buffers in data paths
(0.006 mW). The channel branch (``channel_clock_trunk``, 20 repeaters and a
buffer at each channel pin, all ``buf_16``, 0.68 mW) leaves from the mux ahead
of the chain. In the channel nine ``buf_16`` ``delaybuf_*_clk_core`` (0.22 mW)
sit between the port and the SRAM clocks and the register tree's root; the
register tree is six levels of ``buf_16`` (132 cells, 4.18 mW) above 272 leaf
buffers (6.54 mW).

Notes
=====

The top's 162.0 mW of channels is four times the channel bench's workload,
not the top's: that bench keeps the channel locked in 75% of its window
against 25% on the top bench, and drives random table fields every cycle.
The channel's share on the top bench's own workload is not computed by
sign-off.

Not run: a power analysis with changed activity or with gates added. The
power of the ungated groups above bounds what gating them could save; a gate
still clocks its own cell and the tree above it.
