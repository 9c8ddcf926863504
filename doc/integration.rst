=============================
Turracher-MCC integration notes
=============================

These notes are for the chip team that places ``mcc_top``. The ports and
registers are specified in the *Turracher-MCC interface specification*; this
page covers what the surrounding chip must provide and what it receives.

State of the hand-off
=====================

Both levels are routed, passed through the ECO stage and streamed to GDS,
and both sign-off runs pass (run r10). ``make handoff VARIANT=r10`` copies the
views below, from the ``r10_eco`` databases, into ``build/handoff/``. The
top's hold slack is thin in shift mode at the fast corner: 3.6 ps from
``s_axil_wdata[0]`` into the register file, against the 0 ns minimum input
delay of the shift constraints. The chip's drivers of the AXI inputs should
not be earlier than that during scan shift.

===================  ==============================================  =====================
View                 Contents                                        From
===================  ==============================================  =====================
GDS                  ``mcc_top`` with the four channels merged       ``make top-final``
LEF                  abstract of ``mcc_top`` and of ``mcc_channel``  ``make top-abstract``
Liberty              both levels at slow, typical and fast, one      ``make top-abstract``,
                     corner written per session                      ``make channel-abstract``
Netlist              final Verilog of both levels                    the flow's final stage
SPEF                 extracted parasitics of both levels             the flow's final stage
SDC                  ``func`` and ``shift`` of both levels           ``constraints/``
Skew schedule        *Turracher-MCC design specification*, *Clock     in repository
                     tree and skew schedule*
===================  ==============================================  =====================

The SDCs take their port budgets from the mean clock arrival at the
block's registers through a small Tcl helper (``at_mean_arrival``) of the
sign-off tools installed on the build machine; a chip-level run needs the
same helper, or the port delays replaced by numbers taken from the routed
block's clock report.

Clocks and resets
=================

``clk_core`` (122.88 MHz) and ``clk_cfg`` (61.44 MHz) must come from one PLL,
edge-aligned, because every path between them is timed as synchronous and
none has a synchronizer. ``scan_clk`` is used only in scan shift with
``scan_mode`` and ``scan_en`` high. Each functional clock passes a clock
multiplexer at the block root.

Both resets are active low and are synchronized inside for assertion as well
as release. Each must be held for at least four cycles of its own clock
while that clock runs; a reset applied with the clock stopped takes effect
only once the clock starts. After ``rst_core_n`` rises, table and core
register accesses answer SLVERR for a few cycles (the *Turracher-MCC
interface specification* gives the numbers).

Pins and edges
==============

The sample port and ``tref_pulse`` enter on the west edge, the composite
output leaves on the east edge, AXI4-Lite and the clock and reset pins are on
the north edge, and scan on the south edge. The budgets are 4.0 ns of input
delay on the sample port, 4.4 ns on ``tref_pulse``, 3.7 ns of output delay
on the composite output and 6.5 ns each way on AXI, all from the mean clock
arrival at the block's registers. Ports are driven by the equivalent of
``sg13g2_buf_4`` (clocks ``sg13g2_buf_8``) into 20 fF.

Power
=====

The top uses TopMetal2 for power only and routes signals up to TopMetal1.
The chip's grid must feed the block's TopMetal2 straps. The block's share of
the 3% static drop per rail is 1.0% at the top and 2.0% inside each channel,
so the chip's own drop up to the block's pins comes on top of those.

Scan
====

There are 20 chains: ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` belong to
channel ``k``, bits 16 and 17 to the top's ``clk_core`` registers and 18 and
19 to its ``clk_cfg`` registers. A channel's chains hold 614 flops each and
the top's 1,057, 1,057, 266 and 267, so a shift needs 1,057 ``scan_clk``
cycles. In functional mode ``scan_out`` shows the last flop of each chain.
