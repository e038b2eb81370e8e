=======================================================
Run lm: release 1.5 layout with the rules patch, mended
=======================================================

1 Run
=====

Run ``lm`` is ``make fast-layout-serial`` at commit 02e2948 in a clean
clone with an empty build folder and an empty home folder, at 8 threads,
beside bench and mutant runs of other checks. It started at 16:43 and ended
with status 0 after 183 min 50 s. Its sources and settings are run
``lb``'s, with the mend step of ``fast/fix_config.mk`` added. Sign-off then
asked for two more mends, and the mend step alone was run again at commit
5fed968 (section 5). A run of it at commit ffc26c7, with the first of them
only, was stopped after 3 min for that one. Every
stage up to the timing fix read the same figures as run ``lb`` (table
below), so the diagnosis of run ``lb``'s fixed database applies to run
``lm`` unchanged.

2 Diagnosis of the timing fix's result
======================================

All 151 endpoints below zero after run ``lb``'s timing fix were value
registers of ``g_gain`` in rotation cell 1. Of the 2,954 violating paths
read at slow, 2,804 started at ``u_cell[1].u_cell/s7_row[0]_reg`` and 150
at ``gain_step_re[3]_reg``, and every one ran through
``u_cell[1].u_cell/_26798_``, a ``nand2_2`` (the kit's largest NAND2) that
drove 0.203 pF of wire to a ``buf_8`` 120 um south. That stage took
0.766 ns with a 0.99 ns edge into the buffer, and the buffer another
0.516 ns. The repair of the routed design resizes and swaps pins but does
not buffer, so it could not split that wire.

The same paths start at a row register whose leaf clock
(``clknet_leaf_517``, a ``buf_2`` with 5 sinks) arrives at 2.501 ns, while
the gain registers that capture them see theirs at about 1.95 ns, so the
skew costs 0.55 ns. The row register's own input has 6.967 ns of setup
slack, and the hold from it was 0.243 ns at fast.

3 Mends
=======

The mend step of release 1.3 (``spare/mend.tcl``) now also takes buffers
and pin moves, and ``fast/fix_config.mk`` names two:

- a ``buf_8`` placed beside ``_26798_``, which takes its two loads
  (``XPIC_MEND_BUFFER``);
- the clock pin of ``s7_row[0]_reg`` moved to ``clknet_7_77_0``, a
  ``buf_4`` net 85 um away that arrives at 2.169 ns at slow, with no SRAM
  between the two and 7 sinks after the move (``XPIC_MEND_CONNECT``).

The mend log of run ``lm`` reads::

    Mend buffer: sg13g2_buf_8 after u_cell[1].u_cell/_26798_ on u_cell\[1\].u_cell/_05556_, 2 pins on mend_buffer_net_0
    Mend pin: u_cell[1].u_cell/s7_row[0]_reg/CLK from clknet_leaf_517_clk_core_regs to clknet_7_77_0_clk_core_regs
    Mend nets: 4 routed again: {u_cell\[1\].u_cell/_05556_} mend_buffer_net_0 clknet_leaf_517_clk_core_regs clknet_7_77_0_clk_core_regs

The four nets were routed again with 0 violations. A trial of the buffer
alone, on run ``lb``'s database, read -0.012 ns at 2 endpoints, the worst
through ``place27134``, a ``buf_8`` driving 0.310 pF, from the same row
register. With both mends, run ``lm`` reads +0.017 ns. Its worst path now
starts at ``gain_step_re[3]_reg`` (clock at 2.590 ns) and ends at
``g_gain[4].value[3]_reg`` (clock at 1.956 ns), through the new buffer's
net and ``place27134``.

4 Timing by stage
=================

Setup at the slow corner in func mode, on extracted parasitics from the
routed stages on (``eco_before_func.txt`` and ``eco_after_func.txt`` of
each variant). The trial row is the buffer alone, on run ``lb``'s database.

==========================  ===================  ===================
Stage                       Run lm               Run lb
==========================  ===================  ===================
routed, extracted           -0.800 ns, 189       -0.800 ns, 189
clock balance               -0.714 ns, 188       -0.714 ns, 188
ECO                         -0.303 ns, 152       -0.303 ns, 152
power recovery              -0.323 ns, 158       -0.323 ns, 158
timing fix                  -0.355 ns, 151       -0.355 ns, 151
mend, buffer alone (trial)                       -0.012 ns, 2
mend, buffer and pin move   +0.017 ns, 0
mend, all four (published)  +0.017 ns, 0
==========================  ===================  ===================

Hold after the mend is +0.186 ns at slow, +0.122 ns at typical and
+0.030 ns at fast, as after the timing fix. Setup at typical is
+1.757 ns and at fast +2.408 ns. The excerpt is
``runs/excerpts/fast_mend_lm.txt``.

5 Sign-off
==========

The views of the first mend were written (``make fast-handoff``, 19 view
checks, pin order equal to release 1.0's) and committed at 308345d, and
``signoff run signoff/xpic_rls_fast.toml --record`` on that layout failed
two checks, and was stopped in ``drc``:

::

    FAIL  parasitics   0 of 3 items passed, 267 s
            fail slow_1p08V_125C: 1 of 82193 loaded nets have no or partial parasitics (unrouted or open?): spare_33_low
    FAIL  electrical   17 of 19 items passed, 267 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_history/u_ram0/u_macro/A_ADDR[0] 0.617 ns (at most 0.5952)

``slack``, ``lvs``, ``routing``, ``power`` and every other check that ended
passed. The mend list then also sizes ``u_history/place29598``, the
``buf_2`` that drives ``A_ADDR[0]`` of history SRAM 0 and the address
buffer of SRAM 1, to ``buf_4``, and routes ``spare_33_low`` again, a spare
group's tie net that extraction had left without a full network, as
``spare_01_low`` in release 1.3. The mend step read the same slack as
before, routed seven nets with 0 violations, and the views were written
again (20 checks) and committed at 4d278bb.

``signoff run signoff/xpic_rls_fast.toml --record`` at 4d278bb then ended
``SIGNOFF PASS xpic_rls_fast: 29 passed`` in 63 min, 64 of them in
``drc``. The run was made in the clone, outside the project folder, where
``lock`` does not apply. ``signoff run --only lock`` on the same
configuration passed in the project folder.

::

    figures: bench_update_cycles=291 bench_send_update_cycles=291 bench_freeze_update_cycles=291
      synth_cells=66458 die_area_um2=3.0894e+06 core_area_um2=3.0121e+06 cell_area_um2=1.3321e+06
      wire_length_um=4.4382e+06 power_mw=64.898 period_ns=8 setup_slack_ns=0.016636
      hold_slack_ns=0.029869 timed_endpoints=40881 exceptions=13 excepted_endpoints=8030 max_delays_ns=68
    SIGNOFF PASS xpic_rls_fast: 29 passed; not applicable: lock, frozen, levels, faults, record


6 Own checks
============

``make fast-own-checks`` on the same database and sources passed 14 of its 15 checks in 59 min.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
Clock tree             fails at slow (below); typical skew 0.534 ns, fast 0.426 ns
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


The clock tree check fails at slow:

::

    FAIL  slow  func  sinks 7788 (flops 7710, gates 72, SRAMs 6, other 0), insertion 1.982 to 2.698 ns (2.833 with the late derate), skew 0.717 ns, specification's limits 2.7 and 0.6 ns
          latest   2.698 ns  u_tapload/skid_data[55]_reg/CLK

The routed tree already read 0.890 ns of skew at slow, and the clock
balance step left 93 sinks outside its window of 1.98 to 2.48 ns, 90 of
them in the tap-load unit and 3 in the filter's load register (run gb's
balance ended at 0.577 ns). The ECO step warned that the skew stayed over
its estimate target of 0.55 ns, and the flow went on, as it is set to. The
late sinks hang below ``clkbuf_7_119_0_clk_core_regs``, a ``buf_16`` whose
net carries 0.350 pF to five leaf buffers 170 to 240 um south of it. Their
input edge is 0.479 ns, 0.224 ns after the driver, and the leaf buffers
take 0.33 ns with that edge:

::

    5  0.350  0.072  0.127  2.009 ^ clkbuf_7_119_0_clk_core_regs/X (sg13g2_buf_16)
              0.479  0.224  2.232 ^ clkbuf_leaf_586_clk_core_regs/A (sg13g2_buf_4)
    8  0.037  0.098  0.329  2.561 ^ clkbuf_leaf_586_clk_core_regs/X (sg13g2_buf_4)

(early arrival at slow, read on the views' SPEF by a one-off query that
is not kept in the repository). Splitting that net near
its leaf buffers, or moving its driver toward them, is the next mend to try,
with the tap-load unit's output port budgets and hold read again after it.
The excerpts are ``runs/excerpts/fast_clock_tree_lm.txt`` and
``runs/excerpts/fast_signoff_lm.txt``.

7 What is open
==============

Run lm is not signed off: the clock tree check fails at slow. Its figures
were not recorded in ``runs/signoff.csv``, which keeps run gb's, and no
release run was made. ``make signoff`` from an empty build folder was not
run for it.
