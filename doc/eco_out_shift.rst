=========================================
Composite back-off ECO (release 1.1)
=========================================

With four carriers near full scale the composite saturates, and today the
only remedy is to lower every carrier ahead of the block. Release 1.1 adds a
programmable back-off of the composite ahead of its saturation. The change is
made as a functional ECO on release 1.0's routed top, so release 1.0's RTL,
scripts and databases stay as they are, the channel is untouched, and only the
cells of the changed cones of the top are replaced.

Function
========

``CONTROL`` gets the field ``OUT_SHIFT`` in bits 25:24, read and write, reset
value 0. ``CONTROL``'s reset value stays ``0x00000F00``. With ``S`` the 20-bit
sum of the enabled and unmuted channels (as in release 1.0) and ``s`` the
value of ``OUT_SHIFT``, each of I and Q leaves as

.. code-block:: text

   h = 0 if s = 0, else 2^(s-1)
   y = sat16((S + h) >>> s)

so the composite is scaled by ``2^-s`` (0, 6, 12 or 18 dB of back-off) and
rounded to nearest. A value exactly halfway between two outputs rounds
towards plus infinity. For ``s = 1``: ``S = 3`` gives 2, ``S = -3`` gives -1,
``S = -1`` gives 0 and ``S = 1`` gives 1. ``S + h`` is formed in 21 bits, so it
never wraps. With ``s = 0``, ``h = 0`` and ``y = sat16(S)``, exactly release
1.0's output.

``CLIP_COUNT`` counts the cycles in which I or Q saturates after the shift.
With ``s = 1`` two carriers at full scale (``S = 65,534``) give 32,767 and no
clip, where release 1.0 clips.

I and Q of one composite sample always use the same ``s``.

When a write takes effect
-------------------------

``OUT_SHIFT`` goes through the same two core registers as the channel mask
(the combiner's input register and its pair-sum register), so a ``CONTROL``
write that changes ``MUTE``, ``ENABLE`` and ``OUT_SHIFT`` together changes all
of them from the same composite sample. Unmuting a fourth carrier and raising
the back-off in one write therefore never lets a sample through with four
carriers and the old shift.

The ``CONTROL`` register is written at the ``clk_cfg`` edge that ends the
write's accept cycle, which is also the edge at which ``bvalid`` rises. Call
that edge ``E`` (a ``clk_core`` edge too). The core registers take the new
value at the first ``clk_core`` edge after ``E`` and at the second, and the
first composite sample with the new shift is on ``out_data`` after the third
``clk_core`` edge after ``E``. Every earlier sample uses the old shift. The
interface specification states this as the bound for every ``CONTROL``
field that reaches the combiner.

Resets
------

A cfg reset returns ``OUT_SHIFT`` to 0 with the rest of ``CONTROL``, which
also disables and mutes every channel, so the composite is zero either way. A
core reset alone leaves ``OUT_SHIFT`` as programmed. The two core registers
that carry it have no reset and load every cycle, as the channel mask does,
so the first composite sample after a core reset already uses the programmed
shift. While the core is held ``out_valid`` is low and the egress register is
cleared, as in release 1.0.

RTL change
==========

================  ================================================================
Module            Change
================  ================================================================
``axil_regfile``  ``OUT_SHIFT`` register (two ``clk_cfg`` flops), its write through
                  ``wstrb[3]``, bits 25:24 of the ``CONTROL`` read image, output
                  ``out_shift``
``mcc_top``       ``out_shift`` from the register file to the combiner
``combiner``      input ``out_shift``; two core registers carrying it beside the
                  channel mask; the rounding bias added into the first pair sum,
                  which grows to 20 bits; arithmetic shift and saturation in the
                  egress stage
================  ================================================================

The egress stage was ``pair0 + pair1``, saturation, register. The rounding
bias ``h`` is added in the pair stage, into ``pair0``, from the shift that
moves to the pair register with that sum, so the egress stage keeps its
two-input add and gains only a four-way shift ahead of the saturation. With
the bias in the egress cycle too, a trial missed setup by 2.26 ns (record
*t15: trials of the composite back-off ECO*). Latency (30 cycles) and
throughput (one sample per cycle) stay as they are, and no stage is added. The reference model and the
interface specification change with the RTL. The change is kept as one patch
in ``eco/``, applied by make to a copy of the checkout.

The patch's size is counted from a synthesis of the patched RTL before the
ECO runs (``make eco-cones``, ``build/eco/cones.txt``), and the ECO's targets
follow from that count. The run record gives the figures.

ECO on the routed top
=====================

The patched copy is synthesized by the flow's own synthesis step into a
netlist of the same kind as release 1.0's. Synthesis maps every module again,
so unchanged logic can come out with other cells, and the two netlists are
compared by function rather than by structure. ``eco_cones.py`` cuts both at
every register, macro pin and port, and yosys's ``equiv_make`` and
``equiv_simple`` prove each register's next state, each macro input and each
output port equal, with the registers' outputs named alike on both sides.
Every endpoint that is not proved equal, and every new register, gets its
fan-in cone copied from the patched netlist, back to registers, macro
outputs, input ports and constants. A net that enters a changed module from a
module with no changed endpoint (a reset, a channel output) is taken from
release 1.0's driver, but no net inside a changed module is reused. The new
read logic of bits 25:24 therefore has its own copy of the address decode,
and the decode net that limits release 1.0's worst path gets no new load.
Buffers of the patched netlist are not copied; the ECO buffers the new nets
itself.

``functional_eco.tcl`` then works on the routed top:

1. Creates the cones' cells and the new flops, each flop as the scan flop
   that scan replacement gives it.
2. Connects each cone's leaves to the existing nets, a register's output by
   its name, an input port behind its input buffer, and gives every constant
   pin a tie cell of its own.
3. Moves the changed endpoints to the new cones, then removes the cells of
   the old cones that drive nothing, walking back from the endpoints only.
   Registers, macros, tap cells and diodes are never removed.
4. Places the new cells at the mean of what they connect to and legalizes
   them with every existing cell locked, so no existing cell moves. Fill
   cells are taken out first and put back at the end.
5. Clocks each new flop from the leaf net of the nearest release flop on the
   same clock net of the patched netlist, so that no flop lands behind
   another clock gate, ties its test enable to that flop's, and puts it into
   that flop's scan chain right after it, through a buffer on the hop.
6. Sizes and buffers only the new cells and nets against both corners, with
   every existing cell held.
7. Routes the changed nets incrementally, fills, and runs the flow's final
   report and GDS stages.

The level's own timing ECO stage and antenna ECO (``make top-eco``) then
run on the result. The top is not
synthesized, placed or routed again as a whole, and the channel keeps release
1.0's GDS, LEF, Liberty and sign-off report.

Timing
======

Three paths change. The pair stage gains the bias as a third operand of
its add, and the egress path the shift, each inside one 8.14 ns cycle. The
read path of ``s_axil_rdata[25:24]`` gains one
term. That path is the top's worst in release 1.0: +0.055 ns from
``s_axil_araddr[14]`` to the read-data register bit 24, through an address
decode that drives 276 fF from a ``nand2_2`` at a 1.35 ns slew and a chain of
``buf_1`` fanout buffers. The new cone for bits 24 and 25 is a fresh copy of
the decode, so it adds load to the address input buffers but none to that
``nand2_2``. The ECO must leave the top's worst setup slack at +0.055 ns or
more, which its sign-off configuration holds as a goal.

``OUT_SHIFT`` crosses from ``clk_cfg`` to ``clk_core`` as a synchronous path
of one core period, because every ``clk_cfg`` edge is a ``clk_core`` edge and
the core register captures at every core edge. The value changes only at a
``clk_cfg`` edge, so the core register never sees it move between two of its
own edges.

Scan
====

Each new flop joins the chain of the release flop whose clock it takes, so
the two cfg flops go into the top's ``clk_cfg`` chains (``scan_in[18]`` and
``[19]``) and the six core flops (the shift's four and the pair sum's new top
bit of I and Q) into its ``clk_core`` chains (bits 16 and 17), and no chain
mixes clocks. The chains grow by the flops they take, and
the shift simulation measures every chain's length from the netlist, so it
needs no table of lengths. The new hops are timed for hold in both modes.

Sign-off
========

``signoff/mcc_top_eco.toml`` includes the same locked limits as the top. Its
design is the patched RTL and its bench the patched bench, ``files.synth`` is
the patched netlist for ``equiv``, and ``[frozen]`` starts from release 1.0's
routed top, keeping ports, pins, pin order, outline and placement, with only
the removed cells excepted. Goals on ``cells_added``, ``cells_removed``,
``cells_moved`` and ``nets_rerouted`` follow from the patch's cell count.
``make signoff`` rebuilds release 1.0 from a clean checkout, runs the ECO, and
signs off the channel and the ECO's top, each whole and under ``--release``,
followed by the project's own checks on the ECO's database and the hand-off
views.

Tests
=====

Written from the patched interface specification and checked bit-exact
against the patched model:

* every ``OUT_SHIFT`` value with all four carriers at full scale, with sums
  that land exactly halfway
* ``CLIP_COUNT`` with and without the back-off
* ``OUT_SHIFT`` changed in mid-traffic: no sample whose I and Q saw
  different shifts, and the change at the stated edge
* each reset alone in mid-traffic with ``OUT_SHIFT`` set, and an access in the
  first cycle after each reset ends
* every release 1.0 run unchanged, with ``OUT_SHIFT`` at 0
