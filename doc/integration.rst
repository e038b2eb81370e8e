========================================
Fernier-XPIC RLS engine: integration
========================================

1 Block views
=============

1.1 Views
---------

The block is delivered as the hard macro ``xpic_rls`` for the modem ASIC.
Every view is written from the final database by ``make handoff`` into
``build/handoff/``, and each view is read back there before the target
passes. The LEF and Liberty views are also kept in ``views/``, copied by
``make handoff-commit``, and sign-off compares the kept copies with the
built ones.

The views are listed below.

=============================  ==========================================================
File                           Content
=============================  ==========================================================
``xpic_rls.gds``               final layout, with no TopMetal2 shape
``xpic_rls.lef``               abstract: signal pins, ``VDD`` and ``VSS`` on their
                               TopMetal1 straps, obstructions on Metal1 to TopMetal1
``xpic_rls.v``                 final netlist with the scan chains, without fill and
                               antenna cells
``xpic_rls_func_slow.lib``     timing model, ``func`` mode, slow corner
``xpic_rls_func_typ.lib``      timing model, ``func`` mode, typical corner
``xpic_rls_func_fast.lib``     timing model, ``func`` mode, fast corner
``xpic_rls_shift_slow.lib``    timing model, ``shift`` mode, slow corner
``xpic_rls_shift_fast.lib``    timing model, ``shift`` mode, fast corner
``xpic_rls_slow.spef``         parasitics at maximum RC
``xpic_rls_typ.spef``          parasitics at nominal RC
``xpic_rls_fast.spef``         parasitics at minimum RC
``xpic_rls_func.sdc``          clocks, port budgets and exceptions of ``func``
``xpic_rls_shift.sdc``         clocks, port budgets and exceptions of ``shift``
=============================  ==========================================================

1.2 Corners
-----------

Each Liberty view pairs the kit's cell and SRAM libraries of one corner with
the SPEF of its RC corner, as sign-off does. The corners are listed below.

==========  =========================  ===================  ============
Corner      Cells                      SRAMs                RC
==========  =========================  ===================  ============
slow        1.08 V, 125 C              1.08 V, 125 C        maximum
typical     1.20 V, 25 C               1.20 V, 25 C         nominal
fast        1.32 V, -40 C              1.32 V, -55 C        minimum
==========  =========================  ===================  ============

The kit has one set of extraction rules (``IHP_rcx_patterns.rules``), at
nominal RC. The layout is extracted once with them, with the via resistances
of the kit's technology LEF. The maximum RC corner scales every capacitance
by 1.12 and the minimum by 0.88, which is the spread of the kit's other rule
sets. The scale is written as the SPEF's ``*C_UNIT`` (1.12 PF and 0.88 PF),
so a reader must honor that unit. The SPEF's hierarchy divider is ``|``,
because the flat net names of the clock tree hold a slash
(``clknet_0_u_cell[1].u_cell/operand_clock``). Resistance stays nominal at
every corner.
The kit has no fast SRAM view at -40 C, so the SRAMs are timed with their
-55 C view at the fast corner.

1.3 Timing models
-----------------

Each timing model is written in an OpenROAD session with one corner loaded,
because with several corners loaded the fast model takes the slow
clock-to-output delays. The models hold the following arcs, and
``make handoff`` counts them for every port:

* a setup and a hold arc at every data input, and a setup arc alone at
  ``rst_core_n`` and ``rst_apb_n``, whose release is synchronized inside the
  block,
* a clock-to-output arc at every output,
* the minimum and maximum clock insertion delay at ``clk_core`` and
  ``clk_apb``.

Ports held by case analysis (``scan_mode``, ``scan_en``, and in ``func`` the
scan inputs and outputs) and the unread bits ``apb_wdata[31:15]`` have no
arc.

The models are written with no driving cell on any port, no clock
uncertainty and no derate, because the modem top brings its own drivers,
clock margins and derates, and these must be applied to the block instance
too. The setup and hold arcs are scalars for an ideal edge at the pin, so a
slow edge at the block's pins is not covered. Sign-off timed every input
driven by ``sg13g2_buf_4``, and the top must not drive the block's pins with a
slower edge.

1.4 Constraints
---------------

The SDC views hold the clocks, their uncertainty, case analysis, port delays,
the reset bounds and the crossing exceptions of each mode. Loads, driving
cells, derates and clock propagation belong to the block's sign-off and are
left out. A port delay counts from the mean clock arrival at the port
registers, so each one names, by ``-reference_pin``, the clock pin of the
port register nearest to that mean at the slow corner. The SDC views must
therefore be read with the netlist ``xpic_rls.v``.

2 Pins
======

Clocks, resets and scan pins are on the south edge of the southwest corner,
and the APB pins on its west edge, next to the modem's clock generator.
Samples and decisions are on the west edge, and the tap-load pins on the east
edge. No pin is on the north edge. ``make handoff`` fails if a pin leaves the
side of its interface.

The tables below are generated from the final database of run z by
``make handoff`` and kept by ``make handoff-commit``. Positions are pin
centers from the die's lower left corner.

.. include:: pin_order.inc

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_core`` and ``clk_apb`` are asynchronous to each other in every mode and
enter at the southwest corner. Their periods are given below. In func mode
``clk_core`` runs at 50 MHz or faster.

==========  =============  =============
Mode        clk_core       clk_apb
==========  =============  =============
func        8.51 ns        20 ns
shift       40 ns          40 ns
==========  =============  =============

3.2 Clock insertion delay
-------------------------

The insertion delay from each clock pin to the block's clocked cells
is given below, from the ``func`` timing models of run z (ideal
edge at the clock pin, no derate). The top's clock tree must be balanced to
these views.

==========  ==========  =============  =============  ==========
Clock       Corner      Minimum (ns)   Maximum (ns)   Spread (ns)
==========  ==========  =============  =============  ==========
clk_core    slow        1.462          1.969          0.507
clk_core    typical     0.967          1.330          0.363
clk_core    fast        0.676          0.962          0.286
clk_apb     slow        0.415          0.428          0.013
clk_apb     typical     0.267          0.281          0.014
clk_apb     fast        0.183          0.198          0.015
==========  ==========  =============  =============  ==========

3.3 Resets
----------

Both resets are asserted asynchronously and released inside the block
through reset synchronizers. The modem's reset controller must meet the
minimum lengths below, with the reset's clock running throughout.

==============  ==============  =====================  ==================
Reset           Clock           Minimum low time       At the func period
==============  ==============  =====================  ==================
``rst_core_n``  ``clk_core``    4 cycles               34.04 ns
``rst_apb_n``   ``clk_apb``     4 cycles               80 ns
==============  ==============  =====================  ==================

``smp_valid`` and ``dec_valid`` must stay low through the fourth ``clk_core``
edge after ``rst_core_n`` rises (interface specification, section 3.1). In
``scan_mode`` the flops take the resets straight from the pins.

4 Port budgets
==============

The port budgets below were given to the block by the specification, and
the block is signed off against them. An input budget is the time after the
clock edge at the block's port registers by which the modem top must have
settled an input. An output budget is the time that the top keeps for its own
path and setup before the next clock edge. Every minimum delay is 0 ns, so
the top must not change an input before the clock edge reaches the port
registers, and its capture of an output must not need hold time beyond that
edge.

==========  ====================================  ==========  ==========  ==========
Mode        Ports                                 Clock       Input (ns)  Output (ns)
==========  ====================================  ==========  ==========  ==========
func        ``smp_valid``, ``smp_data``           clk_core    3.4
func        ``dec_valid``, ``dec_tag``,           clk_core    4.25
            ``dec_data``
func        ``tap_ready``, ``tap_valid``,         clk_core    3.8         3.8
            ``tap_last``, ``tap_data``
func        ``apb_*``                             clk_apb     8.0         8.0
shift       ``scan_in[7:0]``, ``scan_out[7:0]``   by chain    10.0        10.0
shift       every other port                      its clock   10.0        10.0
==========  ====================================  ==========  ==========  ==========

Sign-off drove every input with ``sg13g2_buf_4`` and loaded every output
with 20 fF. The clock edge at the port registers follows the pin by the
insertion delay of section 3.2, so the timing models, which hold that delay,
are the check of the top's side of each port.

5 XPIC filter side
==================

The XPIC filter must apply a weight set only when it takes the beat with
``tap_last`` and must clear its beat count whenever ``rst_core_n`` is low
(interface specification, section 4). A set cut by a core reset is then
never applied. ``tap_ready`` may stay low for any time, which stalls the
engine after its current update.

6 Power
=======

6.1 Supply pins
---------------

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. They are listed below from the LEF of run z.

=====  ======  ========  ==========  ===================  ===================
Net    Straps  Width     Pitch       First strap (x)      Extent (y)
=====  ======  ========  ==========  ===================  ===================
VDD    28      2.2 um    75.6 um     60.38 um             11.12 to 1429.06 um
VSS    28      2.2 um    75.6 um     22.58 um             10.71 to 1429.06 um
=====  ======  ========  ==========  ===================  ===================

A 29th VSS strap of the same width runs from y = 10.71 to 208.53 um at
x = 1336.44 um, in the gap between the two history SRAMs.

TopMetal2 carries no shape of the block and belongs to the chip grid, which
must cross the straps east to west and feed them through TopVia2 at the
crossings.

6.2 IR drop
-----------

The specification allows 3% of static IR drop per rail, shared between the
block and the chip grid, because their drops add. The block's own drop was
computed by sign-off of run z with every TopMetal1 pin shape held at the
supply voltage, which is the case where the chip grid feeds every strap along
its length. The figure comes from the testbench activity in ``func`` at the
typical corner (85.36 mW). The limit is shared as given below.

===========================  ===================================
Share of the 3% limit        Static IR drop per rail
===========================  ===================================
Block, run z                 0.096% (1.15 mV)
Left for the chip grid       2.904% (34.8 mV at 1.20 V)
===========================  ===================================

The chip grid's share covers every drop from the bumps down to the
TopMetal1 straps, including the drop along each strap between its TopVia2
feed points.

6.3 TopMetal2 over the block
----------------------------

Chip straps on TopMetal2 over the block must keep 5 um from each other where
a line is wider than 5 um and runs beside another for over 50 um (the kit's
rule TM2.bR). The block has no TopMetal2 shape, so the rule binds only the
chip's own straps and rings.

7 Test
======

7.1 Scan
--------

The netlist holds eight scan chains, stitched by placement. In the
``shift`` mode ``scan_mode`` and ``scan_en`` are high, and both clocks run at
up to 25 MHz. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The
chains of run z are given below, with the first and last flop of each.

=====  ==========  =====  ============================================  ============================================
Chain  Clock       Flops  First flop                                    Last flop
=====  ==========  =====  ============================================  ============================================
0      clk_core    1100   ``u_filter/sum_im[2]_reg``                    ``u_filter/g_weight[10].value[22]_reg``
1      clk_core    1100   ``u_filter/g_weight[0].value[22]_reg``        ``u_filter/partial_rr_high[3]_reg``
2      clk_core    1101   ``u_filter/partial_rr_low[12]_reg``           ``u_cell[0].u_cell/s7_column[0]_reg``
3      clk_core    1100   ``u_cell[0].u_cell/s6_column[2]_reg``         ``u_vectoring/alpha[29]_reg``
4      clk_core    1101   ``u_vectoring/alpha[28]_reg``                 ``u_cell[0].u_cell/g_gain[2].value[38]_reg``
5      clk_core    1100   ``u_cell[0].u_cell/g_gain[3].value[38]_reg``  ``u_cell[1].u_cell/scaled_re[1]_reg``
6      clk_core    1101   ``u_cell[1].u_cell/scaled_re[2]_reg``         ``u_cell[0].u_cell/multiply0[4]_reg``
7      clk_apb     172    ``u_cdc/read_value[29]_reg``                  ``u_cdc/hold_forget[9]_reg``
=====  ==========  =====  ============================================  ============================================

No chain crosses between the clocks, so no lockup latch is needed. The chain
order inside each chain follows placement, so the tester must take it from
the released netlist. Each ``scan_out`` is
gated by ``scan_en`` and stays low in functional operation, and
``scan_mode`` must be low in functional operation.

7.2 SRAM BIST
-------------

The SRAMs' BIST ports are not brought out. Inside the wrappers every
``A_BIST_*`` input is tied low, so BIST is never selected, and ``A_DLY`` is
tied high as the SRAM datasheet requires.

8 Release 1.1
=============

Release 1.1 is an ECO on the release 1.0 layout, so its pins, pin order,
outline, supply straps, clock entry and port budgets are those of release
1.0, and the sections above hold for it. Its views are written by ``make
resend-handoff`` into ``build/handoff_resend/``, and its LEF and Liberty
views are kept in ``views/resend/``. The LEF and the pin order
(``views/resend/xpic_rls_pins.rst``) equal release 1.0's. The Liberty
views differ from release 1.0's mainly at the APB inputs, which now also
drive the copied address decode: ``apb_addr[2]`` moves by 0.42 ns at slow,
16 other APB pins and two ``smp_data`` bits by 0.05 to 0.32 ns, and every
other pin by less than 0.05 ns (slow ``func`` views, run zr against run z).

The differences at the chip level are listed below.

===================  ==========================================================
Item                 Release 1.1
===================  ==========================================================
``ID``               reads ``0x58500101``
``CTRL[3]``          ``SEND``, write 1 to send the current weight set again
                     (interface, section 4.1)
Tap-load             a set may follow a ``SEND`` between updates, with the
                     weights of the last update
Scan chains          chain 1 holds 1,103 flops and chain 7 holds 175, 7,881
                     flops in all (run zr), so the test patterns of release
                     1.0 do not apply
===================  ==========================================================

The new flops of chain 1 are ``u_cdc/core_cmd_send_reg``,
``u_sequencer/send_armed_reg`` and ``u_sequencer/send_pending_reg``, just
ahead of ``status_value[3]_reg``. Those of chain 7 are
``u_apb_regs/cmd_send_reg`` and ``u_cdc/send_pending_reg``, ahead of
``u_apb_regs/apb_rdata[31]_reg``, and ``u_cdc/hold_send_reg``, ahead of
``u_cdc/hold_init_scale[2]_reg``. As for release 1.0, the tester takes the
chain order from the released netlist.

9 Release 1.2
=============

Release 1.2 is laid out again from synthesis for power, inside the same
outline, with the pins, pin order, supply straps, clock entry and port
budgets of release 1.0, so the sections above hold for it except where
given here. Its views are written by ``make lp-handoff`` into
``build/handoff_lp/``, and its LEF and Liberty views are kept in
``views/lp/``. The pin order (``views/lp/xpic_rls_pins.rst``) equals
release 1.0's. Its function is release 1.1's, ``SEND`` included.

The core clock tree is sized to its loads and the 72 clock gates of
``doc/memory_map_lp.rst`` replace the 58 of release 1.0, so the insertion
delays differ from section 3.2. They are given below from the ``func``
timing models of run lpb (rising edge, ideal edge at the clock pin, no
derate). The top's clock tree must be balanced to these views.

==========  ==========  =============  =============  ==========
Clock       Corner      Minimum (ns)   Maximum (ns)   Spread (ns)
==========  ==========  =============  =============  ==========
clk_core    slow        1.794          2.272          0.478
clk_core    typical     1.153          1.511          0.358
clk_core    fast        0.790          1.084          0.294
clk_apb     slow        0.395          0.419          0.024
clk_apb     typical     0.253          0.277          0.023
clk_apb     fast        0.174          0.197          0.023
==========  ==========  =============  =============  ==========

The scan chains hold 7,881 flops, as in release 1.1, but synthesis and
placement are new, so their order and the test patterns of release 1.1 do
not apply. The tester takes the chain order from the released netlist. The
block draws 60.91 mW at the typical corner on the sign-off workload
(release 1.1: 85.42 mW), of which 12.09 mW is the clock network.

10 Releases 1.3 and 1.4
=======================

Release 1.3 is release 1.2 laid out again with 48 spare cell groups, inside
the same outline, with the same pins, pin order, supply straps, clock entry
and port budgets, so section 9 holds for it except where given here. Its
views are written by ``make spare-handoff`` into ``build/handoff_spare/``,
and its LEF and Liberty views are kept in ``views/spare/``. Release 1.4 is a
change in metal only on the release 1.3 layout. Its views are written by
``make freeze-handoff`` into ``build/handoff_freeze/`` and kept in
``views/freeze/``. Both pin orders equal release 1.0's. The top's clock tree
must be balanced to the views of the release that it takes, because each
layout has its own tree.

What the modem top sees of the two releases is given below.

=====================  ==============================  ==============================
Item                   Release 1.3                     Release 1.4
=====================  ==============================  ==============================
``ID``                 ``0x58500101``                  ``0x58500104``
``CTRL[4]``            reads as zero, writes ignored   ``FREEZE``, read and write,
                                                       reset 0 (interface, 4.2)
Ports, pin order       as release 1.0                  as release 1.0
Scan chains            7,881 flops in 8 chains         7,885 flops in 8 chains
Masks against 1.3                                      Metal1 to Metal5, Via1 to Via4
=====================  ==============================  ==============================

Software that holds the XPIC filter's taps through a modulation switch
writes ``CTRL`` with ``ENABLE`` and ``FREEZE`` (``0x00000011``). Updates go
on and count in ``STATUS.UPDATES``, and no load follows them. Writing
``0x00000019`` sends the current set while the loads stay held, and a write
without ``FREEZE`` releases them, so that the next update's own load goes out.
``CTRL.FREEZE`` reads as last written, which the core may not hold yet. A
release 1.3 block ignores the field, so software tells the releases apart by
``ID``.

The spare groups hold 2 scan flops, 4 ``nand2``, 4 ``nor2``, 2 ``inv``, 2
``mux2``, 2 ``xor2``, 2 ``a21oi``, 2 ``o21ai``, 2 ``buf_4``, a delay cell and
both tie cells each, with every input tied low and every output open. They
draw leakage only. Release 1.4 uses 12 gates and 4 flops of them.

11 Release 1.5
==============

Release 1.5 is the release 1.4 function laid out again for a ``clk_core`` of
125 MHz (8.0 ns) at the slow corner, inside the same outline, with the same
pins, pin order, supply straps, clock entry and port budgets in
nanoseconds, so section 10 holds for it except where given here. A top that
holds release 1.4 changes only its timing views. The views are written by
``make fast-handoff`` into ``build/handoff_fast/``, and the LEF, Liberty and
pin order are kept in ``views/fast/``. The functional SDC of the views
creates ``clk_core`` at 8.0 ns, and ``make fast-handoff`` fails if it does
not. The pin order equals release 1.0's.

What the modem top sees of release 1.5 against release 1.4 is given below.

=====================  ==============================  ==============================
Item                   Release 1.4                     Release 1.5
=====================  ==============================  ==============================
``clk_core``           117.5 MHz (8.51 ns)             125 MHz (8.0 ns)
``ID``                 ``0x58500104``                  ``0x58500105``
Latencies in cycles                                    unchanged, 291 cycles an update
Port budgets           section 4                       section 4, the same nanoseconds
APB reset during a     the core can take the reset     the core keeps the set before
configuration          set (erratum)                   or the set in flight
transfer                                               (interface, section 6.1)
A new ``DECIM``        the first decision checked      applies from the next decision
                       after the set arrives is        checked (interface, section
                       selected by the old value       3.2)
A write made during a  reaches the core one set after  is in the first set that the
core reset             the first set, which the first  core takes after the reset
                       initialization uses             (interface, section 6.1)
Scan chains            7,885 flops in 8 chains         7,887 flops in 8 chains, new
                                                       order
Masks                  Metal1 to Metal5 against 1.3    every mask is new
=====================  ==============================  ==============================

No pipeline stage was added, so every latency at the ports, in ``clk_core``
cycles, is release 1.4's (interface, section 8). The input and output
budgets keep their nanoseconds, so each leaves 0.51 ns less inside the
block than at 117.5 MHz.

The core clock tree is new, so the insertion delays differ from sections
9 and 10. They are given below from the ``func`` timing models of run
``ln``, which are the views that release 1.5 holds in ``views/fast/``
(rising edge, ideal edge at the clock pin, no derate). The top's clock
tree must be balanced to these views.

==========  ==========  =============  =============  ==========
Clock       Corner      Minimum (ns)   Maximum (ns)   Spread (ns)
==========  ==========  =============  =============  ==========
clk_core    slow        1.765          2.252          0.487
clk_core    typical     1.154          1.476          0.322
clk_core    fast        0.800          1.049          0.249
clk_apb     slow        0.419          0.439          0.020
clk_apb     typical     0.269          0.289          0.020
clk_apb     fast        0.185          0.205          0.020
==========  ==========  =============  =============  ==========

The scan chains hold 7,887 scan flops, the 4 flops of ``FREEZE`` among them,
and the 96 flops of the spare groups stay off the chains as in release 1.3.
The order is new, and the tester takes it from the released netlist. The
block draws 64.80 mW at the typical corner on the sign-off workload at
125 MHz (run ``ln``), of which 12.59 mW is the clock network.
