==============================================
Run z: make signoff with the operand registers
==============================================

Run ``z`` is a fresh clone of commit 08d3a20 with an empty build folder,
built with ``make finish FLOW_CORES=8``. Commit 08d3a20 holds the operand
registers of the vectoring multipliers (commit ce40cce), the saturation run
of the testbench and comment edits in the RTL, constraints and flow scripts.
The clone was then brought forward to the later commits, which change only
the ECO stage (``flow/flow.mk``, ``flow/scripts/eco.tcl``), the hand-off
and clock check scripts, the committed views and documents, so the stages up
to the routed database kept their inputs. The ECO was run three times on the
same routed database (below), and ``make signoff FLOW_CORES=8
SIGNOFF_ARGS='--record -j 7'`` then ran at commit 1d17e7f with the ECO
kept, since its inputs hashed as they did for the published result.

A placement of commit ce40cce (run ``za``, ``make place``, 4 threads) came
first. It ended with a worst setup slack of +0.06 ns at slow in ``func``,
where run ``x`` had -0.05 ns, and the vectoring paths were no longer among
the worst. Run ``y``, a ``make signoff`` of the earlier RTL to confirm the
ECO's ``repair_design``, was stopped to free its cores once run ``za`` had
shown the new RTL's slack. It decided nothing.

Flow
====

The stage times at 8 threads are listed below.

=====================================  ============
Stage                                  Time
=====================================  ============
Synthesis                              1 min 1 s
Floorplan, grid                        25 s
Global placement                       5 min 57 s
Repair and detailed placement          5 min 11 s
Clock tree and its repair              3 min 6 s
Global route and its repair            8 min 44 s
Detailed route                         28 min 2 s
Fill, final report and GDS             6 min 28 s
ECO with its timing, report and GDS    29 min 12 s
=====================================  ============

After global placement 2,007 cells were moved beside their SRAM pins.
Placement ended with a worst setup slack of +0.03 ns at slow in ``func``.
Global routing converged with no overflow (30.87% usage), and its repair
ended at setup -0.280 ns (in rotation cell 1's multiplier, which reads about
0.6 ns worse at global route than once extracted) and hold +0.032 ns. The
detailed router reached no violation after four iterations (18,741, 3,545,
2,849, 39, 0), and one round of antenna repair (15 nets) needed three more
(242, 20, 13, 0). The ORFS final report read a worst setup slack of +0.06 ns.

ECO
===

The ECO reads the routed database with parasitics extracted at slow,
typical and fast. On this database its new clock step found 12 clock pins
with an edge over 0.25 ns at slow and moved 7 of them (six leaf buffers and
one register) to nearby buffers of their own trees, which took its skew
estimate from 0.568 to 0.549 ns. Then it buffered one register clock pin
over 140 ps at typical, resized cells for setup, repaired 75 slew
violations (67 resized, 5 buffers) and hold at 16 endpoints (112 buffers).
It was run three times on the same routed database. Each run's figures
after routing and extraction are listed below.

=======================  ==================  ==================  ==================
ECO, ``func``            First               Second              Third
=======================  ==================  ==================  ==================
Settings                 setup margin 0,     setup margin 0.10,  as the second,
                         one antenna round   one antenna round   three antenna
                                                                 rounds
Setup at slow (ns)       -0.070 (17)         +0.050              +0.050
Hold at fast (ns)        +0.052              +0.030              +0.030
Hold at typical (ns)     +0.128              +0.125              +0.125
Antenna nets left        1                   1                   0
=======================  ==================  ==================  ==================

Before the ECO the same extraction read setup -0.348 ns at slow (56
endpoints) and hold -0.052 ns at fast (12 endpoints). The first ECO's own
estimate after its repair was +0.01 ns, and the worst path once routed
(``u_filter/sum_im[14]_reg`` to ``write_value[21]_reg``) came out 0.08 ns
worse, so the second repairs setup to a margin of 0.10 ns. The sign-off run
on the second ECO's database failed ``antenna`` on one net
(``u_cell[1].u_cell/net30733``, a ratio of 228.08 on Metal4 against 200),
which the ECO's own check had also left after its single round, so the third
allows three rounds. That run was stopped after its first checks (lock,
rebuilt 6 of 6, design, size, bench and placement had passed).

Sign-off
========

``signoff run signoff/xpic_rls.toml --record -j 7 --out build/signoff/full``
on the third ECO's database ended SIGNOFF PASS with 30 checks passed (frozen,
levels, faults and record do not apply to this run). Its figures: 68,018
synthesized cells (64,584 logic cells), die 3.089 mm2, cells 1.381 mm2, 4.46
m of wire, no router or DRC violation, 85.36 mW, static IR drop 0.096% (1.15
mV). DRC took 41 minutes. The verdicts are listed below against run ``x``'s.

=============  ==========================================  ==========================================
Check          Run ``x``                                   Run ``z``
=============  ==========================================  ==========================================
slack          setup -0.782 ns (28 endpoints), hold        setup +0.050 ns at slow, hold +0.030 ns
               -0.004 ns at fast (1 endpoint)              at fast, both modes
electrical     4 outputs over 300 fF (364 fF at slow)      pass (19 of 19)
clocks         pass (worst 106 ps at typical)              pass (worst 123 ps)
rebuilt        fail (views of run ``j`` committed)         pass (6 of 6, views of run ``z``)
routing        pass                                        pass
drc            pass (45 minutes)                           pass (41 minutes)
lvs            pass                                        pass
antenna        pass                                        pass
rtl            pass                                        pass
=============  ==========================================  ==========================================

Every other check passed as well: lock, design, bench (291 cycles an
update), coverage (lines 100%, branches 99.7%), mutants (96.7% over all
modules, 80% in control logic), gatesim, size, equiv, structure, crossings,
placement, macros, grid, power, ir, corners, parasitics, constrained,
exceptions, sdc and goals. The record was written to ``runs/signoff.csv``.

The worst setup path at slow (``excerpts/final_setup_slow_z.txt``) runs in
the filter from ``u_filter/sum_im[14]_reg`` to ``write_value[21]_reg``, and
the worst hold path at fast (``excerpts/final_hold_fast_z.txt``) ends at
``u_cell[1].u_cell/s7_row[3]_reg``. No vectoring path is near either.

Own checks
==========

``make own-checks``, ``make scan-check`` and ``make ref-checks`` on the same
database (``excerpts/final_own_checks_z.txt``) are listed below.

===================  =======  ====================================================
Check                Verdict  Figure
===================  =======  ====================================================
views                pass     every view read back, pins on their sides
clock tree, slow     pass     insertion 1.733 to 2.203 ns (2.313 ns with the
                              late derate), skew 0.470 ns
clock tree, typ      pass     insertion 1.113 to 1.456 ns, skew 0.343 ns
clock tree, fast     pass     insertion 0.751 to 1.028 ns, skew 0.276 ns
outline              pass     52.19%, aspect 1.4991
TopMetal2            pass     no shape
vectoring cycles     pass     9 cycles a column
scan shift           pass     8 chains, 7,875 flops, 0 mismatches
reference checks     pass     sky130 synthesis 51,228 cells, its netlist passes
                              the 12 bench runs, traces identical over 25,998
                              cycles, wrappers, four-state reset, memory map
===================  =======  ====================================================

The clock tree check now reads the hand-off SPEF with ``|`` as its divider
and fails on any clock net without parasitics. Read that way, run ``x``'s
tree had a skew of 0.553 ns at slow, not the 0.651 ns first reported, since
the earlier SPEF divided the flat clock net names at their slash and left
1,698 clock nets without wire.

Release run
===========

The first ``signoff run signoff/xpic_rls.toml --release`` on this database
(at commit 1d17e7f, after the sign-off figures had been written by ``--only
lock,design,bench,size,slack,power,routing,constrained,exceptions,sdc,goals
--record``) failed ``faults`` with 6 of 12 items passed. Its copies of a
build over 3 GB leave out built files of over 1 MB, so the scan, outline and
clock tree checks failed on the clean copy before any fault was planted
(``SCAN FAIL: netlist build/xpic_rls/final.v not found``, ``FAIL  no
floorplan database``, and ``cannot stat 'build/xpic_rls/placed.odb'``). Each
of those faults now names the files that its check reads (``needs``).

Commit 396fa53 differs from 1d17e7f in that configuration, the pictures,
excerpts and integration notes, so the database and every input of its
build stay as they were. ``signoff run signoff/xpic_rls.toml --release -j 6
--out build/signoff/release`` at that commit ended SIGNOFF PASS with 32
checks passed in 30 minutes: every check of the sign-off run, ``record``
(16 of 16 figures within 2% of ``runs/signoff.csv``) and ``faults`` (12 of
12, each planted fault failed its own check with the text that it must
print). As every release of over 10,000 cells, its DRC left out the kit's
extra rules (14 minutes), which the sign-off run above had passed on the
same database. This is release 1.0 (``doc/release_notes.rst``).

Not checked
===========

LVS and DRC take the SRAMs as black boxes, and DRC does not check density.
Timing at the SRAM pins rests on the kit's Liberty views of them. Power
comes from the testbench activity without glitches. The region share of the
rotation cells stays open in ``signoff/pending`` (90.70% and 88.96%).


