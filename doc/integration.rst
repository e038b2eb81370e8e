========================================
Fernier-XPIC RLS engine: integration
========================================

1 Block views
=============

The block is delivered as a hard macro ``xpic_rls`` for the modem ASIC. The
hand-off views are built by ``make handoff`` into ``build/handoff/``.

=================  ====================================================
View               Content
=================  ====================================================
GDS                final layout, TopMetal2 free
LEF                abstract with pins, obstructions up to TopMetal1
Liberty            timing views at the slow, typical and fast corners
Netlist            final Verilog netlist with scan
SPEF               parasitics at the slow and fast corners
SDC                constraints of the ``func`` and ``shift`` modes
=================  ====================================================

2 Clocks and resets
===================

``clk_core`` (117.5 MHz) and ``clk_apb`` (50 MHz) are asynchronous to each
other and enter at the southwest corner, next to the modem's clock
generator. Both resets are asserted asynchronously and released inside the
block through reset synchronizers. The modem's reset controller must hold
each reset low for at least 4 cycles of its clock with the clock running,
and must keep ``smp_valid`` and ``dec_valid`` low through the fourth
``clk_core`` edge after ``rst_core_n`` rises (interface, section 3.1).

3 XPIC filter side
==================

The XPIC filter must apply a weight set only when it takes the beat with
``tap_last`` and must clear its beat count whenever ``rst_core_n`` is low.
A set cut by a core reset is then never applied. ``tap_ready`` may stay low
for any time, which stalls the engine after its current update.

4 Power
=======

The block's supply pins are its TopMetal1 straps. TopMetal2 carries no shape
of the block and is left to the chip grid, which is expected to cross the
TopMetal1 straps and feed them through TopMetal1 to TopMetal2 vias. The
static IR drop of the block is computed with feed points where such a chip
grid crosses the straps. The statement of work allows 3% per rail for the
block and the chip grid together, so the chip's own share must be agreed
with the chip integration team.

5 Test
======

Scan uses eight chains. Chains 0 to 6 hold the ``clk_core`` flops and chain 7
the ``clk_apb`` flops, so no chain crosses a clock domain. ``scan_mode`` must
be high and ``scan_en`` high during shift at up to 25 MHz. In ``scan_mode`` the
resets come straight from the reset ports. The SRAMs' BIST ports are tied
inactive inside the block.
