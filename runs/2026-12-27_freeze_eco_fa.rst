==================================================
Run fa: release 1.4 in metal only on release 1.3
==================================================

Run ``fa`` is ``make freeze-final`` at 4 threads on the release 1.3 layout
of run ``sa`` as it stood at 03:39, after the timing fix and before the mend
step, and ``signoff run signoff/xpic_rls_freeze.toml`` on its result. The release 1.4 RTL patch (``eco/freeze/rtl.patch``,
after the patches of releases 1.1, 1.2 and 1.3) was synthesized with the
release 1.3 settings (``make freeze-synth``), and that netlist is the
configuration's ``files.synth``.

1 The patch
===========

Synthesis gives 4 flops more than release 1.3 (7,921 against 7,917). The
changed registers were found as for release 1.1: a simulation, then a proof
over the four modules whose RTL changed (``xpic_apb_regs``, ``xpic_cdc``,
``xpic_rls``, ``xpic_sequencer``). Two registers changed
(``u_apb_regs/apb_rdata[4]_reg`` and ``u_sequencer/load_start_reg``) and
four are new.

=================================  ==========  ================================  ==================
Register                           Clock       Reset                             Spare
=================================  ==========  ================================  ==================
``u_apb_regs/cfg_freeze_reg``      clk_apb     APB reset                         ``spare_40_sdff1``
``u_cdc/hold_freeze_reg``          clk_apb     none: ``RESET_B`` on the group's  ``spare_08_sdff1``
                                               ``tiehi``
``u_cdc/core_cfg_freeze_reg``      clk_core    core reset                        ``spare_08_sdff0``
``u_sequencer/update_freeze_reg``  clk_core    core reset                        ``spare_45_sdff0``
=================================  ==========  ================================  ==================

The new logic was mapped to the spares' functions: 12 gates (4 ``mux2``,
3 ``nand2``, 2 ``a21oi``, 2 ``inv``, 1 ``nor2``) in groups 08, 40, 42 and
45, next to the APB registers, the crossing and the sequencer. A proof in
the ECO step showed the next state of the 6 patched registers equal to the
synthesis before routing. Each new flop takes its clock from the leaf
buffer of a neighbouring register of the same clock, and joins its domain's
chain in metal. Version bits 0 and 2 moved to the other tie: the loads of
bit 0 now hang on the ``tielo`` of bit 2, and those of bit 2 on the
``tiehi`` of bit 0.

2 Routing and masks
===================

Only the changed nets were routed, with TopVia1 and TopMetal1 held, in
rounds of the detailed router on the changed nets and on the held nets that
blocked them.

The router needed 2 rounds, and 53 nets were spliced into the layout, 3
of them held nets released because they ran over a spare's open pin.

The GDS files of releases 1.3 and 1.4 were compared layer by layer
(``eco/freeze/mask_diff.py``).

============  ================  ============
Layer         XOR polygons      XOR area
============  ================  ============
Metal1        9                 0.146 um2
Via1          232               2.623 um2
Metal2        3,072             403.003 um2
Via2          451               16.281 um2
Metal3        859               527.083 um2
Via3          46                1.661 um2
Metal4        70                117.591 um2
============  ================  ============

The other 27 layers are equal, among them every base layer, Via4, Metal5,
TopVia1 and TopMetal1, so the change needs new Metal1 to Metal4 masks and
their vias. The picture of the patch is ``runs/freeze_patch.png`` (used
spares highlighted, changed nets in cyan).

3 Timing
========

The ECO's own timing on extracted parasitics is release 1.3's at every
corner in both modes (setup +0.167 ns at slow, hold +0.055 ns at fast in
``func``; +25.693 and +0.055 ns in ``shift``). The patch's own paths have
more slack: 5.112 ns of setup at slow (``u_tapload/fetch_valid_reg``) and
0.200 ns of hold at fast (``u_apb_regs/apb_rdata[4]_reg/SCD``).

4 Sign-off
==========

The sign-off run on this database ended SIGNOFF FAIL. Besides the two misses
that it took over from the release 1.3 layout before the mend step (the
slew at ``u_history/u_ram0`` ``A_DIN[8]`` and the parasitics of
``spare_01_low``), it failed three items of the ECO itself:

- ``routing``: 12 Metal2 spacing violations between spliced nets and their
  neighbours, for example ``clknet_5_21__leaf_clk_apb`` against
  ``u_history/_0341_`` at (139.680, 409.707) um, all in the west end of the
  middle band where the patch lies.
- ``drc``: 9 markers of M2.b (Metal2 space 0.21 um) at the same places.
- ``electrical``: 3 drivers over the fanout limit of 8 with 9 loads
  (``place26862/X``, ``u_cdc/place25971/X``), because the new flops' resets
  were hung on existing reset buffers.

``equiv``, ``rtl``, ``frozen`` (base layers, pins, pin order and outline,
with TopVia1 and TopMetal1 held), ``crossings``, the bench, ``gatesim``,
``lvs``, ``slack`` and ``goals`` passed. It read setup +0.167 ns at slow, hold
+0.055 ns at fast and 60.51 mW, with 0 cells removed, resized or moved and 53
nets routed again. ``cells_added`` read 1: the group ``tiehi`` that holds the
reset of the held ``FREEZE`` flop went from no connected pin to one. The ECO
scripts were being changed for the spacing and fanout misses, and the ECO
was being run again on the mended release 1.3 layout, when this record was
written. Release 1.4 is not signed off.

5 Run fb: the ECO again, on the mended release 1.3 layout
=========================================================

Run ``fa``'s misses had two causes. The held nets that were turned into
special nets were not checked for spacing by the router, so spliced routes
came too close to them. The new flops' resets and clocks were hung on nets
that already had 8 loads. In run ``fb`` held nets within 20 um of a changed
net's pins stay routed wires with status FIXED, so the router keeps its
spacing to them, the rest become special nets, and the mapper and the scan
step leave out nets that already have 8 loads. Run ``fb`` is ``make
freeze-eco-run`` on the mended release 1.3 layout, continued by hand from
its ``eco_freeze`` step after a fix in the middle of the run. Its key file
was written by hand with the recipe's own hash expression, over inputs that
had not changed since they made the result. The scripts are those of the
commit that adds this section.

It used the same spares, 53 nets were routed again in 2 rounds, and the
changed masks are Metal1 to Metal5 with Via1 to Via4. Every base layer,
TopVia1 and TopMetal1 are unchanged. The block's timing is release 1.3's
(setup +0.167 ns at slow, hold +0.055 ns at fast in ``func``). Through the
patch, setup is at least +5.105 ns at slow and hold at least +0.177 ns at
fast (``spare_45_sdff0/SCD``).

``signoff run signoff/xpic_rls_freeze.toml`` on it took 50 min and ended
SIGNOFF FAIL. ``drc`` (862 rules), ``routing``, ``electrical``,
``parasitics``, ``lvs``, ``equiv``, ``rtl``, ``frozen``, ``crossings``,
``slack``, ``gatesim``, ``coverage``, ``mutants`` and ``goals`` passed, at
60.514 mW. The run still failed for three reasons:

- ``rebuilt``: ``views/freeze/`` had not been written.
- ``record``: the run was made without ``--record``.
- ``routing``, ``drc``, ``electrical`` and ``parasitics``: each still had a
  row in ``signoff/pending`` from run ``fa``, although nothing failed under
  it. Those rows are now removed.

Release 1.4 is not signed off until a run with committed views and
``--record`` passes.

6 Run fb signed off
===================

At commit 1783bff, ``make freeze-handoff`` wrote the views of run ``fb``'s
database in 4 min, with its 19 view checks and the pin order comparison
passing, and ``make freeze-handoff-commit`` copied them to
``views/freeze/``. ``signoff run signoff/xpic_rls_freeze.toml --record -j
3`` on the same database then ended ``SIGNOFF PASS xpic_rls_freeze: 31
passed`` in 94 min, beside the release 1.3 release run and the start of run
``sb``, and wrote its 16 figures to ``runs/signoff.csv``.

============================  ==============================================
Check                         Run fb, commit 1783bff
============================  ==============================================
``frozen``                    6 of 6: base layers, pins, pin order, outline,
                              TopVia1 and TopMetal1 unchanged
``goals``                     291 cycles; 0 cells removed, resized or moved;
                              53 nets routed again (at most 100); 60.514 mW
                              (at most 68.3)
``slack``                     setup +0.167 ns at slow, hold +0.055 ns at
                              fast
``routing``                   0 violations, 0 opens, 0 shorts, 4.380 m of
                              wire
``drc``                       862 rules, clean; SRAMs as black boxes,
                              density not checked
``clocks``                    7,891 clock pins; pin slew 119.18 ps at
                              typical
``ir``                        0.070% (0.843 mV) on VSS, TopMetal1 pins as
                              ideal supplies
``coverage``                  lines 100%, branches 99.683% (629 of 631)
``mutants``                   90% (27 of 30), control 80% (16 of 20)
``faults``, ``record``        not applicable: faults are planted only at a
                              release, and the figures were written
============================  ==============================================

``frozen`` counted 1 cell added, the group ``tiehi`` whose output now
holds the reset of the held ``FREEZE`` flop, and no goal bounds that count.

The ECO is reproduced by its make target. ``make freeze-eco-run`` in a
separate clone at commit e3a9a20, with copies of run ``sa``'s published
release 1.3 results and the release 1.4 synthesis, took 72 min at 4 threads
beside other runs. Its ``final.odb``, ``final.v``, patch report, net list
and timing reports are identical byte for byte to run ``fb``'s. Its GDS
differs only in the dates of its library and cell records, and the mask
report only in the paths of its header.

``signoff run signoff/xpic_rls_freeze.toml --release -j 3`` at commit
8962761, on the same database with the figures above in
``runs/signoff.csv``, ended ``SIGNOFF PASS xpic_rls_freeze: 33 passed`` in
73 min. Each of the 20 planted faults failed its own check, among them a
spare cell removed (47 of 48 groups), a spare input off its group's
``tielo``, a new flop off its chain, a functional flop off its chain, the
two new clock sinks cut from the tree, the version field read from the
wrong tie in sky130, and an output inverted or a version bit changed in
the output trace comparison. ``record`` passed 18 of 18.

``make freeze-own-checks`` on run ``fb``'s database at commit 8962761 took
42 min and passed all 14 checks: the views and pin order, the clock tree
(1.997 to 2.479 ns of insertion at slow, 2.603 ns with the late derate,
0.483 ns of skew, and the 2 new ``clk_core`` sinks at 2.170 and 2.321 ns),
the outline (52.27%), TopMetal2, 9 vectoring cycles a column, the scan shift
(7,885 flops on 8 chains, 0 mismatches, 92 spare flops exempt), 48 complete
spare groups, the wrappers, the four-state reset (854 core and 362 APB
cycles), all 12 runs of the release 1.4 bench on the sky130 netlist,
25,998 trace cycles identical, the memory and clock-gate table with the
version field, and the output traces equal to the release 1.1 synthesis in
13 runs, with the ``ID`` reads (``0x58500101`` against ``0x58500104``) the
only samples accepted as different.
