====================================================================
Run ln: release 1.5 mend with the tap-load leaves fed below the SRAM
====================================================================

1 Run
=====

Run ``ln`` is the mend step of ``make fast-layout-serial`` at commit
90ffb8b, at 8 threads, in the clone and build folder of run ``lm``. The
stages up to the timing fix hash as before and were kept, so only the mend
step ran (12 min 14 s). Its database is the published release 1.5 layout.
A first trial of the same step (section 3) was run before it and is not
kept.

2 Diagnosis of run lm's clock tree
==================================

The clock tree check of run ``lm`` failed at slow: 1.982 to 2.698 ns
(2.833 ns with the late derate, limit 2.7 ns) and a skew of 0.717 ns
(limit 0.6 ns). Its latest sinks were the tap-load registers below the
bank A SRAM of rotation cell 1 (x 1350 to 2135 um, y 794 to 858 um).
Read on run ``lm``'s database with its slow SPEF and no derate:

- Eight leaf buffers of those registers (``clkbuf_leaf_476`` to ``479``,
  ``483``, ``578``, ``579`` and ``586``), at y 672 to 760 um, below the
  SRAM, were fed by ``clkbuf_7_119_0`` and ``clkbuf_7_116_0``, at y 926 and
  903 um, above it.
- Their nets were routed around the SRAM: ``clknet_7_119_0`` in 1,751 um
  of wire (1,291 um of it on Metal5) for five leaves, 0.30 pF and
  1,673 ohm in the SPEF, and ``clknet_7_116_0`` in 1,826 um.
- The leaves' inputs saw a 0.479 ns edge at 2.349 ns, and the leaves
  (``buf_2`` and ``buf_4``) took up to 0.34 ns, so their 54 registers
  clocked at 2.59 to 2.70 ns.
- The neighbouring leaves below the SRAM hang on ``clknet_7_93_0``,
  ``7_94_0`` and ``7_95_0`` (``buf_8`` at x 1851 to 1862 um, y 559 to
  575 um), whose leaf inputs arrive at about 2.06 ns.
- Setup at the registers of the eight leaves had at least 0.87 ns to
  spare at slow, and the hold paths from them at fast mostly end in the
  same group of registers.

3 Trial: the leaves moved onto the nets below the SRAM
======================================================

The first mend list moved the eight leaf inputs onto ``clknet_7_93_0``,
``7_94_0`` and ``7_95_0`` and took ``clkbuf_7_119_0`` out. ``signoff run
--only timing`` on that database failed two checks: ``clkbuf_7_94_0``
drove 9 pins against the fanout limit of 8, and ``tap_ready`` to
``u_tapload/fetch_valid_reg`` missed setup by 0.033 ns at slow, since the
port budget counts from the tree's mean arrival and the register now
clocked at 2.16 ns. That list was not kept.

4 Mend
======

``spare/mend.tcl`` now also moves instances (``XPIC_MEND_MOVE``: a point
in microns, then legalization). ``fast/fix_config.mk`` moves
``clkbuf_7_119_0`` (``buf_16``) below the SRAM to the middle of the eight
leaves, hangs it on ``clknet_7_95_0`` (then 6 loads) and gives it the three
leaves of ``clknet_7_116_0``, so that it drives all eight. The mend log
reads::

    Mend pin: clkbuf_leaf_578_clk_core_regs/A from clknet_7_116_0_clk_core_regs to clknet_7_119_0_clk_core_regs
    Mend pin: clkbuf_leaf_579_clk_core_regs/A from clknet_7_116_0_clk_core_regs to clknet_7_119_0_clk_core_regs
    Mend pin: clkbuf_leaf_483_clk_core_regs/A from clknet_7_116_0_clk_core_regs to clknet_7_119_0_clk_core_regs
    Mend pin: clkbuf_7_119_0_clk_core_regs/A from clknet_5_29_0_clk_core_regs to clknet_7_95_0_clk_core_regs
    Mend move: clkbuf_7_119_0_clk_core_regs to 2037 718

The buffer was legalized at (2036.64, 714.42) um. The 11 nets of the mend
list were routed again with 0 violations and 0 antenna violations.
``clknet_7_119_0`` now takes 455 um of wire. On the handoff SPEF at slow,
without derate, the buffer's input arrives at 2.073 ns, the leaves' inputs
at 2.240 ns with a 0.059 ns edge, and the tap-load registers at 2.420 ns
(2.698 ns in run ``lm``).

The mend stage's own timing (``eco_after_func.txt``) reads setup +0.032 ns
at slow, +1.584 ns at typical and +2.410 ns at fast, and hold +0.186,
+0.120 and +0.030 ns. The worst setup path is run ``lm``'s, from
``gain_step_re[3]_reg`` to ``g_gain[4].value[3]_reg`` in rotation cell 1.
Excerpt: ``runs/excerpts/fast_mend_ln.txt``.

5 Views, sign-off and own checks
================================

``make fast-handoff`` passed its 20 checks, with the pin order equal to
release 1.0's; the Liberty views changed and the LEF did not, and they were
committed at 968f17a. ``make fast-final-images`` wrote
``runs/fast_final.png`` and ``runs/fast_final_clocks.png``.

``signoff run signoff/xpic_rls_fast.toml --record`` at 968f17a, in the
clone outside the project folder, ended ``SIGNOFF PASS xpic_rls_fast: 29
passed; not applicable: lock, frozen, levels, faults, record`` in 45 min,
with ``drc`` passing 3 of 3 after 2,702 s and ``lvs`` 11 of 11. ``lock``
does not apply in the clone; ``signoff run --only lock`` on the same
configuration passes in the project folder. The 16 figures were written to
``runs/signoff.csv`` and committed at bcfb9b2.

::

    figures: bench_update_cycles=291 bench_send_update_cycles=291 bench_freeze_update_cycles=291
      synth_cells=66458 die_area_um2=3.0894e+06 core_area_um2=3.0121e+06 cell_area_um2=1.3321e+06
      wire_length_um=4.4354e+06 power_mw=64.803 period_ns=8 setup_slack_ns=0.032355
      hold_slack_ns=0.029869 timed_endpoints=40881 exceptions=13 excepted_endpoints=8030 max_delays_ns=68

Setup at slow is +0.032 ns, on run ``lm``'s worst path; hold at fast is
+0.030 ns, from ``operand_x3[18]_reg`` to the scan input of
``s4_entry_sum[4]_reg`` in rotation cell 0. The clock pin slew is 130 ps
at typical, and the port skew of ``clk_core`` at slow 0.185 ns (limit
0.5 ns), its latest port register ``u_tapload/tap_data[20]_reg`` at
2.427 ns against a mean of 2.241 ns. Power is 64.80 mW at typical on the
workload, 12.59 mW of it in the clock group. Excerpt:
``runs/excerpts/fast_signoff_ln.txt``.

``make fast-own-checks`` on the same database and sources passed all 15
checks in 24 min, beside the sign-off run.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
Clock tree             slow 1.982 to 2.469 ns (2.593 ns with the late derate),
                       skew 0.488 ns; typical 0.323 ns; fast 0.249 ns
Outline                52.24%, aspect ratio 1.4991
Scan shift             7,887 flops on 8 chains, 0 mismatches
Spare groups           48 complete; 43 placed cells beyond 200 um of a group
                       centre, the farthest at 238.6 um
sky130 reference       all 12 runs of the release 1.5 bench pass at 80 MHz;
                       traces identical over 25,998 cycles
Memory map             6 memories, 72 clock gates, one tie-cell field
Output comparison      ``OUTPUTS PASS`` in all 12 runs against the synthesis
                       without the timing patch, no set accepted after a race
Others                 views, view period, pin order, TopMetal2, vectoring
                       cycles (9), wrappers, four-state reset
=====================  ===========================================================

The clock tree check's excerpt is ``runs/excerpts/fast_clock_tree_ln.txt``.

6 Release run
=============

``signoff run signoff/xpic_rls_fast.toml --release`` at bcfb9b2, in the
same clone, ended ``SIGNOFF FAIL``: 15 of 17 planted faults passed, and the
builds of ``scan_enable_tied_low`` and ``scan_data_from_next_chain`` failed
with ``Scan break: no flop found behind scan_in[3]``. Hold repair had put a
delay cell (``hold38380``) before the port buffer of ``scan_in[3]``, and
``tb/scan/scan_break.tcl`` followed only one buffer from the port. It now
follows a string of buffers and delay cells (commit e0a2c27), and both
faults build on run ``ln``'s netlist, at ``u_history/decision_data[21]_reg``.

The release run at e0a2c27 then ended ``SIGNOFF PASS xpic_rls_fast: 31
passed; not applicable: lock, frozen, levels`` in 40 min, with ``faults``
17 of 17 and ``record`` 18 of 18. ``signoff run --only lock`` passes in
the project folder.

``.ci/run`` on a clean clone of e0a2c27 with an empty home folder printed
``ci: 7 passed, 0 failed`` in 24 min 7 s, beside the release run.
