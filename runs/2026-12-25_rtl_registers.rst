=========================================
Registers merged in synthesis (run rtl)
=========================================

The full sign-off of run ``j`` failed the ``rtl`` check, which proves the
final netlist against the RTL register by register::

    fail registers: 3127 of 7739 registers' next states differ from the RTL
    fail macros: 64 of 1680 macro inputs differ from the RTL
    note: 90 registers of the RTL have no partner
    note: 48 registers of the final netlist have no partner

The same check on the synthesized netlist alone (variant ``before``, the
synthesis of run ``e`` rebuilt from the unchanged script) gave exactly these
counts, so the cause lies in synthesis and not in scan or layout.

Cause
=====

Yosys joins flops whose data, clock, reset and enable are the same. The
``opt_merge`` runs inside ``synth`` did this in two places, on whole registers
in the coarse pass and on single bits in the fine pass. The ``fsm`` pass also
recoded the vectoring unit's select registers to one-hot, after which
``opt_merge`` joined their bits with ``step[1]`` and ``step[3]``. The joined
registers are listed below with the flop that stood for them in the netlist.

=================================  ==============================  ======================
RTL register                       Flop in the netlist             Reason
=================================  ==============================  ======================
``u_cell[c].bank_wdata[30:16]``    ``bank_wdata[62:48]``           equal data and clock
``u_cell[c].bank_wdata[63]``       ``bank_wdata[31]``              equal data and clock
``u_sequencer.update_start``       ``error_start``                 equal data and reset
``u_filter.write_index[4:0]``      ``s7_index[4:0]``               equal data and reset
``u_vectoring.select2[2:0]``       ``select3[2:0]``                equal data and reset
``u_vectoring.mantissa_high[17]``  ``mantissa_index[5]``           equal data and enable
``u_vectoring.select0[2:0]``       ``select0``, one-hot            recoded by ``fsm``
``u_vectoring.select1[1:0]``       ``select1``, one-hot            recoded by ``fsm``
``u_vectoring.select3[2:0]``       ``select3``, one-hot            recoded by ``fsm``
``u_vectoring.step[1]``            a one-hot bit of ``select0``    equal after recoding
``u_vectoring.step[3]``            a one-hot bit of ``select3``    equal after recoding
=================================  ==============================  ======================

Forty-two register bits were joined outright (32 in the two rotation cells),
and ten select and step bits became nine one-hot flops. The sequencer's
``state`` was recoded to one-hot too, but the check paired it. ``update_start``
feeds both rotation cells and the vectoring unit, so every register that reads
it (``take_column``, ``product_row``, ``columns_taken`` and the rest) lost its
partner as well. None of the 3,127 failing next states remains once the
joins are gone, so all of them followed from the joins. The 64
SRAM inputs are ``A_DIN[30:16]`` and ``A_DIN[63]`` of the four factor banks,
which the joined ``bank_wdata`` bits drive.

Fix
===

``flow/scripts/synth.tcl`` now sets ``keep`` on every flop after ``proc`` and
runs the coarse pass with ``-nofsm``. The ``keep`` is released after the
register names are applied, before ``dfflibmap``, so the mapping's ``opt``
still removes the flops that nothing reads (such as the low bits of
``product0``). ``fsm`` is off because ``fsm_extract`` stopped with a
segmentation fault on the kept registers. The netlist is identical when it is
synthesized twice from the committed script.

Results
=======

The ``rtl`` check was run on each synthesized netlist with a configuration
that differs from ``signoff/xpic_rls.toml`` only in ``[files]`` (the
variant's ``1_synth.odb`` and ``synth.v``), by
``signoff run ... --only rtl``. Sizes come from the ``size`` check
(``--only lock,design,size``) on each netlist, and the outline from
``make floorplan FLOW_VARIANT=rtl`` and from run ``e``.

==================================  ====================  ====================
Figure                              before (as run e)     rtl
==================================  ====================  ====================
RTL registers without partner       90                    0
Netlist registers without partner   48                    0
Next states that differ             3,127 of 7,739        0
SRAM inputs that differ             64 of 1,680           0 of 1,680
``rtl`` check                       FAIL (355 s)          PASS (543 s)
Flops                               7,851                 7,892
Cells (``synth_cells``)             67,421                67,603
Cells without buffers and ties      64,071                64,182
Standard cell area at floorplan     1,062,905 um2         1,063,957 um2
Core                                2124.96 x 1417.50 um  2125.44 x 1417.50 um
Die                                 3,089,359 um2         3,090,050 um2
==================================  ====================  ====================

With the change, 7,319 of 7,863 next states are proved. The other 544 are
multiplier product registers of both rotation cells and the vectoring unit,
which rest on 64 random runs of 20,000 cycles without a difference::

    PASS  rtl          7 of 7 items passed, 543 s
    note: not a full proof: 544 of 25355 compare points rest on 20000 random cycles

Open items
==========

The larger cell area moves the floorplan's core width up by one site, and the
die then exceeds the locked goal of 3,090,000 um2 on ``die_area_um2`` by
50 um2. The goal left about 650 um2 of standard cell area above run ``e``
before the width steps up, and the kept registers add 1,052 um2. The layout was
not rebuilt, so the ``rtl`` and ``equiv`` checks on a final netlist, gate
simulation of the new netlist, scan and timing were not run with this
synthesis.
