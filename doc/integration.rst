===============================
Turracher-MCC integration notes
===============================

``mcc_top`` is a hard block of 2,970.72 x 1,980.72 um in IHP SG13G2. It
holds four copies of the channel partition ``mcc_channel`` in a 2 x 2 array
around a vertical spine with the shared logic, and 12 SRAM macros, three in
each channel. Samples enter on the west edge, the composite output leaves on
the east edge, and the block is configured over AXI4-Lite on the north edge.
The ports, their protocols and the registers are defined in the
*Turracher-MCC interface specification*. That document also gives the rules
for the chip's side of the sample port, such as the strict tag rotation and
frame markers of one carrier at least 16 of its sample periods apart.

These notes give what the chip must provide and what it receives. The
current release is 1.1 (commit ee8af0b, run r17), and the section *Release
1.1* gives what it changed. Figures elsewhere are from run r14, release 1.0
(commit 193df97), which signed off both levels whole and at the release
bars, and from its databases (variant ``r14_eco``), where release 1.1 left
them as they were.

.. figure:: ../runs/r14_block_gds.png

   The block from the top's GDS with the four channels merged, run r14.
   SRAMs are drawn as blue boxes and the TopMetal2 straps as outlines.

Release 1.2 (in progress, not released)
=======================================

Release 1.2 lowers the block's power at the same pins, outline, clocks and
latency, carries spare cells for a metal-only change, and repairs the time
reference's window and the frame-marker path. It is not signed off yet:
the current release for integration stays 1.1. What changes for chip
integration, as the mainline's last complete run shows (run r32, record
*r32: the mainline laid out with its ECO and check fixes*; the channel's
sign-off is open on its cell-area goal and the top's on the channel's
verdict):

- Pins, outline, clocks, latency and the register map: no change. The
  back-off of release 1.1 is now in the RTL rather than made as an ECO.
- Function, as the *Turracher-MCC interface specification* gives it
  (sections *Sample port*, *Time reference* and *Register map*): a
  ``tref_pulse`` is in the window when it comes at most ``REF_WINDOW``
  cycles before or after the expected wrap, so a reference locks with a
  window of 0. Every frame marker of a carrier at least 16 of its sample
  periods from the last leaves with its sample at every delay and while the
  delay steps. Release 1.1's window and marker logic is that of the RTL on
  which the bench's tests of these repairs fail: its window ran from
  ``REF_WINDOW - 1`` cycles early to ``REF_WINDOW + 1`` late and never
  locked with a window of 0, markers were lost whenever a carrier's delay
  held more than one, and a relock two cycles before a marker's exit let
  the marker out without its sample.
- The channel's views (abstract LEF and the three Liberty views) are new,
  since both levels are built again from the RTL. The channel's tree is
  ``sg13g2_buf_4`` leaves below an ``sg13g2_buf_8`` root, with its gated
  branches and free registers balanced to one mean; its insertion read
  2.512 ns from the top's buffer at its clock pin at the slow corner in
  r32, with each scheduled register taken back by its planned offset
  (limit 2.70 ns), against 1.88 ns in release 1.1. The loop-input
  registers, scheduled +0.40 ns late, count at their arrival less that
  offset. The top's tree places the channel clock pins and matches
  its own registers to the channels' as before.
- Power, sign-off's figure at the typical corner on the bench's workload:
  124.54 mW (26.315 mW a channel) for the block in r32, against release
  1.1's 192.5 mW. It is the figure of a run that is not signed off; the released figure will
  come from the release run.
- Full DRC and density, as reports: the kit's ``run_drc.py`` with its
  extra rules, density aside, on r32's GDS of each level found only
  ``metal1_pin_Offgrid`` markers inside the kit's SRAMs, 1,536 in the
  channel and 6,144 in the top, as in release 1.0 (records
  ``runs/r32_drc_extra_channel.rst`` and ``runs/r32_drc_extra_top.rst``).
  The block still carries no fill, and the kit's density deck finds the
  same 13 rules below their limits (``runs/r32_density.rst``).
- Spare cells: clusters of 14 cells (three ``sg13g2_nand2_2``, three
  ``sg13g2_nor2_2``, three ``sg13g2_inv_2``, one ``sg13g2_mux2_2``, two
  ``sg13g2_buf_4``, one ``sg13g2_sdfrbpq_1`` on the level's clock, one
  ``sg13g2_slgcp_1`` on the level's clock), about 1% of each level's logic
  cells, with inputs tied low through ``sg13g2_tielo`` cells and outputs
  open, named ``spare_<cluster>_<kind>_<n>``. A flagged spare flop's clock
  net may carry an antenna diode. The clusters as ``make spare-list`` read
  them from r32's routed databases (each level's own coordinates, in um).
  They are placed before the tree; the flop and the clock gate of each
  stay free for the tree step and are fixed after it, so a cluster's
  centre can move by about 1 um from one run to the next:

   mcc_channel, 22 clusters, 308 cells:

   ========  ===========  ===========  ==========  ==========  ==========================================
   Cluster   Centre x um  Centre y um  Span x um   Span y um   Cells
   ========  ===========  ===========  ==========  ==========  ==========================================
   spare_1         122.9        682.3        19.9        15.1  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_2         322.6        122.0        19.4        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_3        1106.9        511.1        16.6        15.1  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_4         305.6        683.4        18.5        15.1  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_5         905.9        667.2        21.8        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_6         498.1        666.6        16.8        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_7        1095.8        317.0        22.6        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_8         695.5        147.7        18.0        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_9         693.4        666.4        20.9        26.5  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_10       1094.3        670.9        25.7        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_11        501.0        297.3        19.9        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_12        523.9        294.0        19.7        26.5  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_13        901.4        312.1        19.7        15.1  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_14        713.7        304.6        16.1        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_15        505.8        111.8        18.5        26.5  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_16        499.7        497.1        29.3        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_17        904.1        504.6        20.6        26.5  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_18        704.0        508.1        25.7        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_19        316.3        295.9        21.8        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_20        125.7        513.3        19.4        11.3  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_21        306.4        509.8        29.5        26.5  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_22        127.7        298.9        16.6        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   ========  ===========  ===========  ==========  ==========  ==========================================

   Kinds: gate sg13g2_slgcp_1 22, flop sg13g2_sdfrbpq_1 22, buf sg13g2_buf_4 44, mux2 sg13g2_mux2_2 22, inv sg13g2_inv_2 66, nor2 sg13g2_nor2_2 66, nand2 sg13g2_nand2_2 66

   mcc_top, 13 clusters, 182 cells:

   ========  ===========  ===========  ==========  ==========  ==========================================
   Cluster   Centre x um  Centre y um  Span x um   Span y um   Cells
   ========  ===========  ===========  ==========  ==========  ==========================================
   spare_1        1528.6       1320.0        28.3        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_2        1526.7       1523.9        22.6        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_3        1523.2        522.4        23.8        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_4        1532.9        717.1        15.8        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_5        1524.6       1122.9        27.1        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_6        1513.5        912.9        19.4        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_7        1519.7       1697.8        18.7        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_8        1352.7        715.0        17.5        11.3  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_9        1356.7       1125.9        25.7        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_10       1360.6       1320.3        18.7        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_11       1356.7       1519.3        22.8        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_12       1359.7        526.5        16.8        22.7  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   spare_13       1350.1        909.9        19.7        18.9  1 gate, 1 flop, 2 buf, 1 mux2, 3 inv, 3 nor2, 3 nand2
   ========  ===========  ===========  ==========  ==========  ==========================================

   Kinds: gate sg13g2_slgcp_1 13, flop sg13g2_sdfrbpq_1 13, buf sg13g2_buf_4 26, mux2 sg13g2_mux2_2 13, inv sg13g2_inv_2 39, nor2 sg13g2_nor2_2 39, nand2 sg13g2_nand2_2 39

Release 1.1
===========

Release 1.1 adds the composite back-off, ``OUT_SHIFT`` in ``CONTROL`` bits
25:24, which scales the composite by 0, 6, 12 or 18 dB with rounding to
nearest before its saturation. Its behaviour is in release 1.1's interface
specification, section *Composite back-off* (``make eco-source`` writes it
to ``build/eco/src/doc/interface.rst``). With ``OUT_SHIFT`` at 0, its reset
value, the block behaves exactly as release 1.0. Software can tell the
releases apart by writing ``OUT_SHIFT`` and reading it back, because
``ID`` is unchanged.

The change was made as an ECO on release 1.0's routed top, and nothing
changes at the block's boundary. Sign-off's frozen check of run r17 found
the ports, the pin shapes, the pin order and the outline unchanged, and no
release 1.0 cell moved or changed size. The supplies, clocks, resets, port
budgets and keep-outs below are release 1.0's. The channel is release 1.0's
database, rebuilt identically: its LEF, Liberty and netlist are the same
files as r14's, and its GDS differs only in the dates that the writer
stamps on the library and its cells. The top's LEF is unchanged too.

The top's other views are new, because its netlist and routing changed
inside the spine: the top's GDS, Liberty, netlist and SPEF, the stand-alone
SDC of both levels (the same constraints, evaluated on the new databases)
and the skew schedule.
They come from run r17's databases (channel ``r17_eco``, top
``r17_eco_backoff_eco``) and are listed with their checksums in
``runs/r17_handoff_manifest.tsv``. The figures that the ECO moved:

================================  ================  ================
Figure                            Release 1.0, r14  Release 1.1, r17
================================  ================  ================
Top setup, slow corner            +0.055 ns         +0.076 ns
Top hold, worst (shift, fast)     +0.026 ns         +0.055 ns
Flat setup (func, slow)           +0.056 ns         +0.076 ns
Flat hold (func, fast)            +0.052 ns         +0.048 ns
Flat hold (shift, fast)           +0.025 ns         +0.048 ns
Read-back of ``CONTROL``, worst   +0.055 ns         +0.162 ns
Top IR drop, worst rail           0.509%            0.522%
Power, block                      192.3 mW          192.5 mW
Top cell area                     361,682 um2       368,936 um2
Scan chains 16 and 17 (flops)     1,113 each        1,117 and 1,115
Scan chains 18 and 19 (flops)     266 and 267       266 and 269
Diodes of the top's antenna ECOs  26                26 and 4 more
================================  ================  ================

Clocks
======

============  ==========  =========  ===============  =====
Clock         Frequency   Period     Uncertainty      Mode
                                     (setup / hold)
============  ==========  =========  ===============  =====
``clk_core``  122.88 MHz  8.138 ns   0.245 / 0.05 ns  func
``clk_cfg``   61.44 MHz   16.276 ns  0.489 / 0.05 ns  func
``scan_clk``  25 MHz      40 ns      1.2 / 0.05 ns    shift
============  ==========  =========  ===============  =====

``clk_core`` and ``clk_cfg`` must come from one PLL, edge-aligned, with
``clk_cfg`` at half the rate. The block times every path between them as
synchronous, and none has a synchronizer. These paths lie wholly inside the
block, so the chip's timing through the Liberty views never sees them. The
block was signed off with both clocks arriving at their pins together, and
any difference between the two pin arrivals comes straight off the slack of
those paths. No allowance for it has been derived, so the chip must balance
the two pins against each other.

Each functional clock passes a clock multiplexer at the block root, which
selects ``scan_clk`` while ``scan_mode`` is 1. ``scan_clk`` is used in scan
shift only and needs no relation to the other two clocks.

Resets
======

==============  ============  ======  ===========================================
Reset           Clock         Active  Minimum width
==============  ============  ======  ===========================================
``rst_core_n``  ``clk_core``  low     4 ``clk_core`` cycles, with the clock running
``rst_cfg_n``   ``clk_cfg``   low     4 ``clk_cfg`` cycles, with the clock running
==============  ============  ======  ===========================================

The minimum widths are those of the *Turracher-MCC design specification*,
section *Resets*. Both pins are asynchronous. Each enters a two-register
synchronizer in its own clock (``reset_sync``), which takes assertion as well
as release on the clock, so a reset applied while its clock is stopped does
nothing until the clock runs. A second pair of registers (``reset_retime``)
turns the synchronized reset into a hold and a clear. As the RTL stands, the
hold asserts two edges after the pin falls and the clear one edge later, and
the hold releases four edges after the pin rises, one edge after the clear.

The two resets can be applied independently. A core reset alone keeps the
register settings, and a cfg reset alone leaves the core domain running
with every channel disabled and muted. The *Turracher-MCC interface
specification* (section *AXI4-Lite slave*) gives the timing seen on AXI
after a reset:

====================================================  ==========================
Event                                                 Result
====================================================  ==========================
table or core register access accepted in the first   SLVERR
``clk_core`` cycle after ``rst_core_n`` rises
the same access, eight or more ``clk_core`` cycles    OKAY
after the rise
``rst_cfg_n`` rises                                   AXI ready outputs rise
                                                      within eight ``clk_cfg``
                                                      cycles
====================================================  ==========================

The constraints bound the path from each reset pin to its synchronizer to one
period of its clock (40 ns in shift) and time no hold on it, so the chip may
drive both resets asynchronously. With ``scan_mode`` at 1 the synchronizers
and the retiming pass the reset pins straight to the registers, so both pins
must be held high while the chains shift.

Pins
====

All 231 signal pins are on the outline, 0.2 um wide and 1.0 um deep. Bit 0
of every bus lies at the west end of a north or south group and at the south
end of a west or east group. The counts and positions below were read from
the top's LEF of run r14, and the routed database gives the same 231 pins
plus VDD and VSS.

=====  ======  ====  =========================  ===========================
Edge   Layer   Pins  Span (um)                  Groups
=====  ======  ====  =========================  ===========================
North  Metal2  119   x = 1,283.52 to 1,687.20   clocks, resets, AXI4-Lite
South  Metal2  42    x = 1,283.52 to 1,687.20   scan
West   Metal3  37    y = 974.40 to 1,006.32     sample port, time reference
East   Metal3  33    y = 974.40 to 1,006.32     composite output
=====  ======  ====  =========================  ===========================

The north and south pins lie over the spine (x = 1,275.36 to 1,695.36 um).
The west and east pins lie in the mouths of the two plain channels between
the channels (y = 971.46 to 1,009.26 um), which carry the sample port and the
composite output to the spine.

Positions are pin centres along the edge, from bit 0 to the last bit.

=================  ======================  ===  ====  =====  ======================
Group              Port                    Dir  Bits  Edge   Position (um)
=================  ======================  ===  ====  =====  ======================
Clocks and resets  ``clk_core``            in   1     north  1,283.52
\                  ``clk_cfg``             in   1     north  1,286.88
\                  ``scan_clk``            in   1     north  1,290.24
\                  ``rst_core_n``          in   1     north  1,293.60
\                  ``rst_cfg_n``           in   1     north  1,296.96
AXI4-Lite          ``s_axil_awaddr``       in   16    north  1,300.32 to 1,351.68
\                  ``s_axil_awvalid``      in   1     north  1,355.04
\                  ``s_axil_awready``      out  1     north  1,358.88
\                  ``s_axil_wdata``        in   32    north  1,362.24 to 1,468.32
\                  ``s_axil_wstrb``        in   4     north  1,471.68 to 1,481.76
\                  ``s_axil_wvalid``       in   1     north  1,485.60
\                  ``s_axil_wready``       out  1     north  1,488.96
\                  ``s_axil_bresp``        out  2     north  1,492.32 to 1,495.68
\                  ``s_axil_bvalid``       out  1     north  1,499.04
\                  ``s_axil_bready``       in   1     north  1,502.40
\                  ``s_axil_araddr``       in   16    north  1,505.76 to 1,557.12
\                  ``s_axil_arvalid``      in   1     north  1,560.48
\                  ``s_axil_arready``      out  1     north  1,564.32
\                  ``s_axil_rdata``        out  32    north  1,567.68 to 1,673.76
\                  ``s_axil_rresp``        out  2     north  1,677.12 to 1,680.48
\                  ``s_axil_rvalid``       out  1     north  1,683.84
\                  ``s_axil_rready``       in   1     north  1,687.20
Scan               ``scan_mode``           in   1     south  1,283.52
\                  ``scan_en``             in   1     south  1,293.12
\                  ``scan_in``             in   20    south  1,303.20 to 1,490.40
\                  ``scan_out``            out  20    south  1,500.00 to 1,687.20
Sample port        ``in_valid``            in   1     west   974.40
\                  ``in_tag``              in   2     west   975.24 to 976.08
\                  ``in_frame``            in   1     west   976.92
\                  ``in_data``             in   32    west   978.18 to 1,005.48
Time reference     ``tref_pulse``          in   1     west   1,006.32
Composite output   ``out_valid``           out  1     east   974.40
\                  ``out_data``            out  32    east   975.66 to 1,006.32
=================  ======================  ===  ====  =====  ======================

Address bits 1 and 0 of ``s_axil_awaddr`` and ``s_axil_araddr`` are not
read, and bit 0 of ``s_axil_bresp`` and ``s_axil_rresp`` is always 0, since
the block answers OKAY or SLVERR only.

Keep-out
========

The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, except the outermost 1.0 um of Metal3 along the east edge, where the
output pins are. The chip therefore routes nothing across the block, supply
included, and reaches every pin from outside the outline.

The block keeps its own margin inside the outline. Its core stops 22.08 um
short of the west and east edges and 18.90 um short of the south and north
edges, and the channels and every standard cell lie within the core. Inside,
each channel has a 3 um halo and each SRAM a 20 um halo, which concern the
block alone. No halo outside the outline has been derived for the chip. It
must leave room for the routes into the four pin spans and for its
TopMetal2 straps, which meet the block at the west and east edges.

Supply
======

The block has one supply, ``VDD`` and ``VSS``, at 1.20 V typical (1.08 V at
the slow corner, 1.32 V at the fast). Its supply pins are 25 ``VDD`` and 25
``VSS`` straps on TopMetal2, 5.0 um wide, across the full width of the block
at a pitch of 75.6 um for each net. The lowest ``VSS`` strap starts at
y = 73.16 um and each ``VDD`` strap lies 10.0 um above its ``VSS`` strap, up
to the last ``VDD`` strap at y = 1,897.56 um. The top uses TopMetal2 for
power only and joins each channel's TopMetal1 supply pins with vias.
TopMetal2 is the kit's top metal and the block obstructs it, so the chip's
grid must meet every strap in TopMetal2 at the west edge, the east edge or
both.

The 3% static drop allowed per rail is shared between the levels, because
their drops add.

===============  =====  ==============================
Level            Share  Run r14, worst rail
===============  =====  ==============================
``mcc_top``      1.0%   0.509% (``VDD``, 6.11 mV)
``mcc_channel``  2.0%   0.141% (``VDD``, 1.70 mV)
===============  =====  ==============================

The top's analysis feeds each ``VDD`` and ``VSS`` strap only at its west
and east ends, 50 points a net, as the chip will, so the drop along the
straps is in its figure. The channel's analysis holds its TopMetal1 supply
pins ideal, and the drop from the top's grid down to them is the top's. The
chip's own drop up to the block's edges is not in these figures. Sign-off in
run r14 estimates 192.3 mW at the typical corner on the top-level bench's
workload run, with each channel counted at its own bench's workload figure
(40.50 mW).

Port budgets
============

Every port delay counts from the clock's arrival at the block's registers,
taken at the register nearest their mean, and not from the clock pin. The
minimum delay is 0 ns on every port. Inputs were driven by the equivalent of
``sg13g2_buf_4`` (clock pins ``sg13g2_buf_8``), and every output was loaded
with 20 fF.

==================================================  =====  ============  ===========  ============
Ports                                               Mode   Clock         Input delay  Output delay
==================================================  =====  ============  ===========  ============
sample port (``in_valid``, ``in_tag``,              func   ``clk_core``  4.0 ns
``in_frame``, ``in_data``)
``tref_pulse``                                      func   ``clk_core``  4.4 ns
composite output (``out_valid``, ``out_data``)      func   ``clk_core``               3.7 ns
AXI4-Lite (``s_axil_*``)                            func   ``clk_cfg``   6.5 ns       6.5 ns
``scan_in``, ``scan_out`` (quiet)                   func   ``clk_core``  4.0 ns       4.0 ns
``scan_in``, ``scan_out``                           shift  ``scan_clk``  16.0 ns      16.0 ns
sample port, ``tref_pulse``, AXI4-Lite,             shift  ``scan_clk``  16.0 ns      16.0 ns
composite output
==================================================  =====  ============  ===========  ============

``scan_mode`` and ``scan_en`` are constant in each signed-off mode and are
not timed. The resets are covered under *Resets*.

The arrival at the block's registers, in run r14:

============  =====  ========  ========  ========
Clock         Mode   Slow      Typical   Fast
============  =====  ========  ========  ========
``clk_core``  func   2.830 ns  1.795 ns  1.226 ns
``clk_cfg``   func   2.902 ns  1.820 ns  1.235 ns
``scan_clk``  shift  3.933 ns  2.407 ns  1.570 ns
============  =====  ========  ========  ========

For example, with the r14 figures a sample-port input must reach its pin
within 6.830 ns of the ``clk_core`` edge at the pin (2.830 + 4.0) at the slow
corner, and it must not change before 1.226 ns after that edge at the fast
corner. The stand-alone SDC of the hand-off set carries these numbers. The chip's timing through the Liberty views checks each path in
full, and the budgets show how much of each cycle the block leaves to the
chip.

Scan
====

Every register of the block is a scan flop, 12,583 in all on 20 chains.
Chains are stitched by location after global placement, and each holds the
registers of one clock only, so none needs a lockup latch.

==================  ==============================  ======  ==========
Chain bits          Registers                       Chains  Flops each
==================  ==============================  ======  ==========
4k to 4k + 3        channel k (``u_channelk``)      16      614
16, 17              top, ``clk_core``               2       1,113
18                  top, ``clk_cfg``                1       266
19                  top, ``clk_cfg``                1       267
==================  ==============================  ======  ==========

The lengths are from the scan stitching of run r14 at both levels, and r14's
scan shift check on the final netlists found the same lengths and flushed a
pattern through every chain. A load or unload takes 1,113 ``scan_clk``
cycles, set by the top's two core chains, which is 44.5 us at 25 MHz.

=========  =============  ===========  ==================================
Step       ``scan_mode``  ``scan_en``  Clock
=========  =============  ===========  ==================================
function   0              0            ``clk_core``, ``clk_cfg``
shift      1              1            ``scan_clk``
capture    1              0            ``scan_clk``, not signed off
=========  =============  ===========  ==================================

``scan_mode`` stays at 1 through the whole test. It selects ``scan_clk`` at
both root multiplexers and passes the reset pins around the synchronizers.
``scan_en`` is the test enable of the clock gates, so every gate is open in
shift and capture goes through the functional enables. Capture runs on
``scan_clk`` at 25 MHz and is not a signed-off mode. The change of
``scan_en`` between shift and capture reaches about 12,500 pins and is timed
in neither mode, so the tester must hold ``scan_en`` for whole scan periods
around capture. In functional mode each ``scan_out`` shows the last flop of
its chain.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/``
from the ECO databases of the run that ``VARIANT`` names. The corners are
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

=============  ======  ===================  =================================================
View           Levels  Corners and modes    Contents
=============  ======  ===================  =================================================
GDS            both    n/a                  layout, the top's with the four channels and the
                                            12 SRAM macros merged
LEF            both    n/a                  abstract with pins, supply straps and
                                            obstructions
Liberty        both    slow, typical, fast  timing model, one file a corner
Netlist        both    n/a                  final Verilog, after the ECO stage
SPEF           both    slow, typical, fast  extracted parasitics, one file a corner
SDC            both    func and shift at    stand-alone constraints, one file a level, mode
                       each corner          and corner, with the port delays as numbers
Skew schedule  block   slow, fast           the scheduled clock offsets as built, from the
                                            project's clock check
Manifest       n/a     n/a                  the list of files in the hand-off
=============  ======  ===================  =================================================

The top's sign-off timed the channels through their Liberty views, as the
chip will time the top. The project's flat check timed setup and hold across
the hierarchy in both modes at the slow and fast corners, and in run r14 its
worst slacks were +0.056 ns (setup, func), +0.052 ns (hold, func),
+5.176 ns (setup, shift) and +0.025 ns (hold, shift).

The set of run r14 has 31 files, listed with their sizes and checksums in
the run record's manifest (``runs/r14_handoff_manifest.tsv``). In run r14,
``make check-handoff`` read every level, mode and corner of it in a fresh
OpenSTA session, from the netlists, the SPEF and the stand-alone SDC. It
found no unmatched constraint name, no unannotated net with a load and no
Liberty view without the arcs of the others, and every worst setup and hold
slack was within 0.05 ps of sign-off's.

The kit's extraction rules are nominal only, so sign-off takes the slow and
fast corners' capacitance as the nominal times 1.12 and 0.88. The kit has
fast data for the SRAM only at 1.32 V and -55 C, and the flow's fast corner
of the channel uses it.

Some checks were left to the chip. Sign-off in run r14 left out the kit's
extra DRC rules, as at a release of over 10,000 cells, and checked each
level with the one below as a black box (the SRAMs in the channel, the
channels in the top). The kit's ``run_drc.py`` with its extra rules, density
aside, was run on r14's GDS of each level by ``make drc-extra``
(``runs/r14_drc_extra_channel.rst``, 44 minutes, and
``runs/r14_drc_extra_top.rst``, 1 hour 49 minutes). At both levels its
maximal rule set and 36 of its 37 rule tables found nothing, and the offgrid
table found ``metal1_pin_Offgrid`` markers, 1,536 in the channel and 6,144
in the top, all inside the kit's SRAM macros, whose Metal1 pin shapes lie
off the 5 nm grid.

The block carries no fill. The kit's density deck, run on r14's GDS by
``make density-report`` (``runs/r14_density.rst``), finds the block's own
shapes below every minimum density:

=================  =====  =========================  ==================
Layer              Limit  Block, global              Worst 800 um
                                                     window (limit 25%)
=================  =====  =========================  ==================
Activ              35%    32.5%                      no marker
Metal1             35%    26.0%                      23.2%
Metal2             35%    12.5%                      6.8%
Metal3             35%    15.7%                      9.7%
Metal4             35%    11.7%                      2.1%
Metal5             35%    6.7%                       2.7%
TopMetal1          25%    6.9%                       no marker
TopMetal2          25%    12.6%                      no marker
=================  =====  =========================  ==================

The chip's Activ, GatPoly and metal fill must therefore cover the block, and
its own DRC must be run after that fill.

Neither LEF carries antenna data, so a chip-level antenna check sees no gate
area behind the block's inputs, and the top's own check could not cover the
channel inputs for the same reason. The top puts a diode beside each channel
input and beside each gate that a channel output drives, the channel one
beside each SRAM input, and the top's ECO puts one on each input of every
cell that the kit's antenna deck, with a diode counted only by its own area,
flags at 180 or more (26 diodes in run r14). In run r14 that deck found no
marker in the block's GDS. The power figure comes from a zero-delay
simulation, so glitch power is left out.

Open items
==========

=======================================  ===================================================
Item                                     State
=======================================  ===================================================
``clk_core`` and ``clk_cfg`` at the      The block was signed off with both pins at the
pins                                     same arrival. No allowance for a difference has
                                         been derived, so the chip must balance them.
Scan capture                             Not a signed-off mode, and the change of
                                         ``scan_en`` between shift and capture is not timed.
A table write met by a scan-mode reset   With ``scan_mode`` high and the clocks stopped, a
                                         reset pulse shortly after an accepted table write
                                         leaves that write without an AXI response. This
                                         lies outside functional use.
The loop's proportional term             No bench run compares the product of ``KP`` with
                                         the model by value.
Metal density                            The block carries no fill and is below every
                                         minimum density of the kit (see above).
Extra DRC rules                          Left out by sign-off. On r14's GDS of both levels
                                         the kit's full run found only markers inside the
                                         kit's SRAMs (see above).
=======================================  ===================================================

The bench and scan items are described in the *Turracher-MCC design
review*, section *Known weaknesses*, and the figures of these notes in the
run record *r14: release 1.0, make signoff*.
