======================================
Turracher-MCC interface specification
======================================

This document gives what is seen at the ports and registers of ``mcc_top``
and ``mcc_channel``, fully enough to build a testbench from. The datapath
arithmetic, the latency and the loop are defined in the *Turracher-MCC design
specification*. Cycles are ``clk_core`` cycles unless said otherwise, and a
signal is "in cycle c" when it is sampled by the rising edge that ends cycle
``c``.

Top-level ports
===============

============================  ===  =====  ========  =======================================
Port                          Dir  Width  Clock     Function
============================  ===  =====  ========  =======================================
``clk_core``                  in   1                122.88 MHz core clock
``clk_cfg``                   in   1                61.44 MHz, edge-aligned with ``clk_core``
``scan_clk``                  in   1                25 MHz scan shift clock
``rst_core_n``                in   1      core      core reset, active low
``rst_cfg_n``                 in   1      cfg       cfg reset, active low
``in_valid``                  in   1      core      a sample is on the port
``in_tag``                    in   2      core      carrier of the sample
``in_frame``                  in   1      core      radio-frame marker of the sample
``in_data``                   in   32     core      I in 31:16, Q in 15:0
``tref_pulse``                in   1      core      fronthaul time-reference pulse
``out_valid``                 out  1      core      a composite sample is on the port
``out_data``                  out  32     core      composite I in 31:16, Q in 15:0
``s_axil_awaddr``             in   16     cfg       AXI4-Lite write address
``s_axil_awvalid``            in   1      cfg
``s_axil_awready``            out  1      cfg
``s_axil_wdata``              in   32     cfg
``s_axil_wstrb``              in   4      cfg       byte enables
``s_axil_wvalid``             in   1      cfg
``s_axil_wready``             out  1      cfg
``s_axil_bresp``              out  2      cfg       OKAY (0) or SLVERR (2)
``s_axil_bvalid``             out  1      cfg
``s_axil_bready``             in   1      cfg
``s_axil_araddr``             in   16     cfg
``s_axil_arvalid``            in   1      cfg
``s_axil_arready``            out  1      cfg
``s_axil_rdata``              out  32     cfg
``s_axil_rresp``              out  2      cfg       OKAY (0) or SLVERR (2)
``s_axil_rvalid``             out  1      cfg
``s_axil_rready``             in   1      cfg
``scan_mode``                 in   1      static    1 in scan shift
``scan_en``                   in   1      scan      shift enable
``scan_in``                   in   20     scan      chain inputs
``scan_out``                  out  20     scan      chain outputs
============================  ===  =====  ========  =======================================

The AXI port has no PROT signals. Address bits 1:0 are ignored.

Sample port
===========

The deframer presents a strict rotation of tags, one sample a cycle, so each
carrier has a sample every fourth cycle. A cycle with ``in_valid`` low is a
gap. ``in_tag``, ``in_frame`` and ``in_data`` are ignored in a gap. The port
never stalls: there is no ready.

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
channel disabled                       its samples are dropped
core held in reset                     every sample is dropped, nothing is stored
gap in a channel's period              zero is written, ``SAMPLE_MISSING[k]`` is set
two samples in a channel's period      the second replaces the first,
                                       ``SAMPLE_DOUBLE[k]`` is set
tag out of rotation                    ``ROTATION_ERROR`` is set
four consecutive samples in a new      every channel relocks at its next sample
rotation
``in_frame`` on a sample               the marker leaves with that sample and its
                                       ``mu`` on the channel's ``out_frame``
                                       (internal), at every delay and delay step;
                                       markers of one carrier must be at least 16
                                       periods of its channel apart, because the
                                       delay line keeps one unread marker in each
                                       aligned block of 16 addresses
=====================================  ===================================================

Markers closer than 16 periods are outside the rule, and an older one of them
may then be lost.

``out_valid`` is high in every cycle after the core domain leaves reset, and
``out_data`` carries the composite of the four channels, scaled by
``OUT_SHIFT`` and saturated (see *Composite back-off*). A channel that is
disabled, muted or not yet locked adds zero. The latency is given in the
design specification (*Channel output and latency*): a sample of any carrier
leaves after ``4 (D + mu + 1) + (HB1_TAPS - 1) + 5 + 30`` cycles.

Time reference
==============

``tref_pulse`` is high for one cycle at each frame start. The estimator's
window, flywheel and loss rules are in the design specification (*Timing
estimator and loop*).

AXI4-Lite slave
===============

The register file handles one transaction at a time. It accepts a write when
both ``awvalid`` and ``wvalid`` are high, raising ``awready`` and ``wready``
together for one cycle, and a read when ``arvalid`` is high and no write can
be accepted. When a write and a read are presented in the same cycle, the
write is taken first and the read waits. ``bvalid`` and ``rvalid`` stay high
until their ready is seen, and no new transaction is accepted before that.
While the cfg domain is held in reset every ready output is low and
``bvalid`` and ``rvalid`` are low.

====================================================  ========================================
Access                                                Response
====================================================  ========================================
read or write of a register                           OKAY
read of an unmapped address                           SLVERR, ``rdata`` 0
write of an unmapped address or a read-only register  SLVERR, nothing changes
table access to an enabled channel                    SLVERR, nothing changes, ``rdata`` 0
table or core register access while the core is held  SLVERR, nothing changes, ``rdata`` 0,
                                                      except a core-register read accepted
                                                      at the edge that ends the hold's
                                                      first cycle, which ends with OKAY
                                                      and the value from before the clear
access pending when the core reset asserts            SLVERR, ``rdata`` 0
====================================================  ========================================

Registers and table words are 32 bits on word addresses. Address bits 1 and
0 are ignored, so an access at 0x0006 reaches the register at 0x0004.

"Core registers" are those marked *core* below. ``wstrb`` applies to every
writable register and to table words, byte by byte. Because transactions are
taken one at a time, a write of ``CONTROL`` always takes effect before any
later table access is checked against it.

A table or core-register access accepted in the first cycle after
``rst_core_n`` rises still finds the core held (two synchronizer edges and
two retiming edges) and ends with SLVERR. Any other register access ends
with OKAY. One accepted eight or more ``clk_core`` cycles after the rise ends
with OKAY. After ``rst_cfg_n`` rises, the ready outputs rise within eight
``clk_cfg`` cycles, and the first access accepted then is handled normally.

Register map
============

All registers are 32 bits. Unlisted bits read as zero and ignore writes.

==========  ==================  ====  ===========  =================================================
Address     Name                Type  Reset        Fields
==========  ==================  ====  ===========  =================================================
0x0000      ``ID``              RO    0x4D434301   block identifier
0x0004      ``CONTROL``         RW    0x00000F00   ``ENABLE`` 3:0, ``MUTE`` 11:8, ``LOOP_ENABLE`` 19:16,
                                                   ``OUT_SHIFT`` 25:24
0x0008      ``STATUS``          W1C   0            sticky flags and levels, below (core)
0x000C      ``CLIP_COUNT``      WC    0            cycles with a saturated output; any write clears
                                                   (core)
0x0010      ``FRAME_LENGTH``    RW    0x0012C000   23:0, cycles per radio frame (1,228,800)
0x0014      ``REF_CONFIG``      RW    0x00000408   ``REF_WINDOW`` 7:0, ``REF_LOST_LIMIT`` 15:8
0x0018      ``LOCK_WINDOW``     RW    0x00000100   23:0, cycles
0x001C      ``LOOP_KP``         RW    0            15:0
0x0020      ``LOOP_KI``         RW    0            15:0
0x0100+32k  ``DELAY``           RW    0            integer 25:16, fraction 15:0
0x0104+32k  ``NCO_FREQ``        RW    0            31:0
0x0108+32k  ``TARGET``          RW    0            23:0, cycles after the reference
0x010C+32k  ``APPLIED_DELAY``   RO    0            25:0, delay setting now sent to the channel
                                                   (core)
0x0110+32k  ``LOOP_ERROR``      RO    0            last accepted error ``e`` (core)
0x1000+     ``TABLE``           RW    unknown      channel ``k`` word ``a`` at
2048k+4a                                           ``0x1000 + 2048k + 4a``, ``a`` = 0 to 511
==========  ==================  ====  ===========  =================================================

``k`` is the channel, 0 to 3. ``FRAME_LENGTH`` must exceed ``4 REF_WINDOW``.

Let ``E`` be the ``clk_cfg`` edge that stores a write of a setting (every RW
register but ``TABLE``), which is the edge at which ``bvalid`` rises.
Counted in ``clk_core`` edges after ``E``, the core first uses a new value as
follows:

==================  ======  ==========================================================
Setting             Edge    What happens at that edge
==================  ======  ==========================================================
``ENABLE``          first   a channel whose bit is cleared drops its lock, and one
                            whose bit is set can lock on its next sample (for the
                            combiner see *Composite back-off*)
``LOOP_ENABLE``     first   a 0 clears ``I[k]`` and ``C[k]``, and ``delay_setting[k]``
                            follows ``DELAY[k]`` from the seventh edge at the latest;
                            an update that started while the bit was 0 writes nothing
``NCO_FREQ``        second  the phase of channel ``k`` first steps by the new value
``FRAME_LENGTH``    third   the reference count wraps by the new length; the window,
                            frame-half, interval and error compares take it between
                            the second and the fifth edge, so the flags and errors of
                            the frame in progress are free
``REF_WINDOW``      second  a ``tref_pulse`` sampled at this edge or later is judged,
                            and the window closes, by the new width
``REF_LOST_LIMIT``  first   the miss count is compared with the new limit
``LOCK_WINDOW``     second  an error that reaches the window compare at this edge or
                            later is judged by the new width
``LOOP_KI``,        first   an update reads ``LOOP_KI`` when it starts and ``LOOP_KP``
``LOOP_KP``                 when its integral step ends (see *Where requests meet*)
==================  ======  ==========================================================

``DELAY`` and ``TARGET`` are given in the design specification, sections
*Loop filter* and *Marker time and error*.

Composite back-off
------------------

``OUT_SHIFT`` sets a back-off of the composite ahead of its saturation. With
``S`` the sum of the enabled and unmuted channels' 18-bit outputs (20 bits
wide) and ``s`` the value of ``OUT_SHIFT``, I and Q each leave as

.. code-block:: text

   h = 0 if s = 0, else 2^(s-1)
   y = sat16((S + h) >>> s)

which scales the composite by ``2^-s`` (0, 6, 12 or 18 dB) with rounding to
nearest. A result exactly halfway between two output values rounds towards
plus infinity. For ``s = 1``, ``S = 3`` gives 2, ``S = -3`` gives -1, ``S = -1``
gives 0 and ``S = 1`` gives 1. ``S + h`` is formed wide enough not to wrap. With
``s = 0`` the output is ``sat16(S)``, as in release 1.0. I and Q of one
composite sample always use the same ``s``. ``CLIP_COUNT`` counts the cycles
in which I or Q saturates after the shift, which is when the shifted value
lies outside ``[-32768, 32767]``. A value on the limit is not a clip.

``MUTE``, ``OUT_SHIFT`` and the combiner's use of ``ENABLE`` take effect
together. With ``E`` the edge that stores the ``CONTROL`` write, the
composite sample that ``out_data`` holds after the third ``clk_core`` edge
after ``E`` is the first formed with the new mask and shift, and every
earlier one is formed with the old. A write that unmutes a carrier and
raises ``OUT_SHIFT`` therefore never lets a sample out with the new carrier and the old shift. A core reset alone
leaves ``OUT_SHIFT`` as programmed, and the first composite sample after it
uses it. A cfg reset returns it to 0. A ``CONTROL`` write does not depend on
the core, so one accepted while the core is held, or as the core reset
asserts, ends with OKAY and takes effect.

Software can tell this release from release 1.0, whose ``ID`` is the same,
by writing ``OUT_SHIFT`` and reading it back: release 1.0 reads bits 25:24 as
zero. Bits of ``CONTROL`` that are not listed are still ignored.

``STATUS`` bits. Sticky bits are set by the core and cleared by writing 1.
The sticky flags and ``CLIP_COUNT`` are cleared by either reset,
``LOOP_ERROR`` by the core reset. A read of a core register (``STATUS``,
``CLIP_COUNT``, ``APPLIED_DELAY``, ``LOOP_ERROR``) returns the value that it
holds in the ``clk_core`` cycle ending at the edge that accepts the read. A
write of ``STATUS`` or ``CLIP_COUNT`` clears at the second ``clk_core`` edge
after the edge that accepts it, which is also the ``clk_cfg`` edge at which
``bvalid`` rises. A write of ``CLIP_COUNT`` clears it whatever ``wstrb`` is.

=====  =====================  ======  ===================================================
Bits   Name                   Kind    Set when
=====  =====================  ======  ===================================================
3:0    ``SAMPLE_MISSING``     sticky  a channel's period had no sample
7:4    ``SAMPLE_DOUBLE``      sticky  a channel's period had two samples
11:8   ``MARKER_MISSING``     sticky  a carrier's marker interval ended with no marker
15:12  ``MARKER_REPEATED``    sticky  a second marker in one interval
19:16  ``MARKER_OUTSIDE``     sticky  a marker outside ``LOCK_WINDOW``
20     ``ROTATION_ERROR``     sticky  a sample's tag was out of rotation
21     ``REF_SPURIOUS``       sticky  a pulse outside the window while LOCKED
22     ``REF_MISSED``         sticky  no pulse in the window while LOCKED
23     ``REF_LOST``           sticky  ``REF_LOST_LIMIT`` windows in a row were missed
27:24  ``LOCKED``             level   each channel is locked
29:28  ``REF_STATE``          level   0 HUNT, 1 CONFIRM, 2 LOCKED
=====  =====================  ======  ===================================================

Where requests meet
===================

==============================================  ===================================================
Requests                                        Outcome
==============================================  ===================================================
AXI write and read in the same cycle            write first, then read; the read sees the write
write and read of one register, back to back    the read returns the new value
``DELAY[k]`` write and a loop update of         both hold: the setting becomes ``DELAY[k] - C[k]``
carrier ``k``                                   within seven cycles of the later one
table access and a ``CONTROL`` write            ordered as accepted; the table access is checked
                                                against the enable in force when it is accepted
several carriers' loop updates in one frame     all applied, carriers in index order
``LOOP_KI`` or ``LOOP_KP`` written while an     the update takes the ``LOOP_KI`` of the cycle
update runs                                     that its first edge ends and the ``LOOP_KP``
                                                of 17 cycles later, as its integral step ends
                                                (the design specification, *Loop filter*,
                                                gives when an update starts)
a marker against ``TARGET``, ``LOCK_WINDOW``    a marker captured in cycle ``m`` is measured
and a STATUS clear                              against the ``TARGET`` of cycle ``m + 1`` and
                                                the ``LOCK_WINDOW`` of cycle ``m + 4``, and
                                                raises ``MARKER_OUTSIDE`` at the edge that
                                                ends cycle ``m + 6``, each one cycle later
                                                for every lower carrier's marker waiting
                                                ahead of it; ``MARKER_REPEATED`` is raised at
                                                the edge that ends cycle ``m + 1``
STATUS clear and a flag raised at one edge      the flag stays set
CLIP_COUNT clear and a clip in one cycle        the count becomes 0
sample out of rotation                          see *Sample port*
core reset during a table access                SLVERR, the table is not written after the reset
cfg reset during a table access                 no response (the port is reset); the table word
                                                is either written or not, nothing else changes
==============================================  ===================================================

Channel partition ports
=======================

These are the ports of ``mcc_channel``, used by the top and by the partition's
own timing model. Every signal is on ``clk``.

========================  ===  =====  ===========================================================
Port                      Dir  Width  Function
========================  ===  =====  ===========================================================
``clk``                   in   1      ``clk_core`` in func, ``scan_clk`` in shift
``rst_n``                 in   1      synchronized core reset, retimed inside
``scan_mode``             in   1      reset bypass
``scan_en``               in   1      shift enable and clock-gate test enable
``scan_in``               in   4      chain inputs
``scan_out``              out  4      chain outputs
``enable``                in   1      channel enable
``relock``                in   1      one-cycle pulse: drop the lock
``in_strobe``             in   1      one-cycle pulse: a sample for this channel
``in_frame``              in   1      frame bit of the sample
``in_sample``             in   32     the sample
``delay_setting``         in   26     integer 25:16, ``mu`` 15:0
``nco_freq``              in   32     phase increment
``table_request``         in   1      one-cycle pulse: a table access
``table_write``           in   1      with the request: write
``table_address``         in   9      with the request
``table_write_data``      in   32     with the request
``table_byte_enable``     in   4      with the request
``table_done``            out  1      one-cycle pulse, at most four cycles after the request
``table_error``           out  1      with ``table_done``: the channel was enabled, nothing done
``table_read_data``       out  32     with ``table_done``, held until the next access
``out_i``, ``out_q``      out  18     mixed sample ``o[j]``
``out_frame``             out  1      frame marker with ``o[j]``
``out_mu``                out  16     ``mu`` of the marker's period, with ``out_frame``
``locked``                out  1      level
``sample_missing``        out  1      one-cycle pulse
``sample_double``         out  1      one-cycle pulse
========================  ===  =====  ===========================================================

Channel table port
------------------

A request in cycle ``c`` reads or writes the table macro at the edge that ends
cycle ``c + 1``, and ``table_done`` is high in cycle ``c + 4``. A read's word
is on ``table_read_data`` from cycle ``c + 4`` until the next access is done. A
write sets the bytes whose ``table_byte_enable`` bit is 1 and keeps the others.
A request while ``enable`` is high is answered in cycle ``c + 4`` with
``table_done`` and ``table_error`` both high, and the table and
``table_read_data`` are unchanged. The channel takes one request at a time,
so a request must come after the previous one's ``table_done``. The top
never overlaps them.

Inside the channel, ``rst_n`` is retimed into a hold and a clear. Hold is
asserted in every cycle in which ``rst_n`` is low and in the first two cycles
in which it is high again. A reset that meets a request has these outcomes,
where ``c`` is the request's cycle:

================================================  ===========================================
Cycles in which ``rst_n`` is low                  Outcome
================================================  ===========================================
hold asserted in cycle ``c``                      the request is dropped: no ``table_done``,
                                                  the table is unchanged
``rst_n`` low in cycle ``c + 1``                  the same: the macro is not accessed
``rst_n`` low first in cycle ``c + 2`` or         a write stands, but no ``table_done``
``c + 3``                                         follows
``rst_n`` low first in cycle ``c + 4``            the access is complete and ``table_done`` is
                                                  high in cycle ``c + 4``
================================================  ===========================================

The top never issues a request while a channel's hold is asserted, and its
register file answers an access that meets a core reset with SLVERR.
