=====================================================
Runs zp1 to zp3: power recovery trials on run z
=====================================================

The release 1.2 flow ends with a post-route power recovery stage
(``lp/eco_power.tcl``), which downsizes cells whose paths have slack above
the ECO's margins and routes their nets again. ``make lp-power-recovery``
(``lp/lp.mk``) and ``make lp-eco-power`` (``lp/eco_power.mk``, which also
times the shift mode and keeps its own key) both run it. Before the release
1.2 layout exists, the stage was tried on a copy of run ``z``'s release 1.0
database (``build/xpic_rls/final.odb`` and ``final.sdc`` of run ``z``), with
``flow/config.mk``, in variant ``trial_power`` and with 2 threads. The stage
was reached through a two-line makefile that includes the top ``Makefile``
and ``lp/eco_power.mk``::

    make -f trial.mk lp-eco-power FLOW_CORES=2 LP_POWER_VARIANT=trial_power \
      LP_POWER_DB=build/trial/final.odb LP_POWER_SDC=build/trial/final.sdc \
      LP_POWER_OUT=build/trial/out LP_POWER_CONFIG=flow/config.mk LP_POWER_CONFIG_FILES=flow/config.mk
    make -f trial.mk lp-eco-power-estimate (same settings) \
      LP_POWER_ACTIVITY=<run z>/build/signoff/full/activity/activity.tcl

The fragment's variables have since been renamed ``ECO_POWER_*``, because
``lp/lp.mk`` names its own power recovery step's variables ``LP_POWER_*``,
and the guard, ceiling and round count became defaults of the script, so
that the step of ``lp/lp.mk`` runs it unchanged. The sizing of the renamed
script, without those settings given, resized the same 998 cells.

The margins are the ECO's (setup 0.10 ns, hold 0.06 ns), at slow, typical
and fast, on the flow SDC that also times the shift paths. Slack below comes
from ``flow/scripts/eco_timing.tcl`` on the stage's own extraction, in both
modes. Timing at the SRAM pins rests on the kit's Liberty views of them, so
figures there are estimates.

1 Sizing
========

Each round takes every candidate one drive step down (``sg13g2_buf_8`` to
``sg13g2_buf_4``, ``sg13g2_sdfrbpq_2`` to ``sg13g2_sdfrbpq_1``), times the
design again and puts back the cells near any path that misses. A candidate
has setup slack above the margin and the reroute guard (0.20 ns) through
every one of its pins, no pin on a clock net other than a register's clock
pin, and no port. A cell whose net gets a slew over 0.5 ns at the worst
corner, or breaks a limit of Liberty or the SDC, goes back at once. The
rounds of run ``zp3`` are listed below.

=====  =====  ====  ==========  ====================
Round  Tried  Kept  Put back    Of them over the
                                slew ceiling
=====  =====  ====  ==========  ====================
1      2,074  838   1,236       917
2      451    301   150         114
3      188    95    93          52
4      40     16    24          6
5      21     5     16          2
6      15     0     15          1
=====  =====  ====  ==========  ====================

The 998 resized cells are 875 data buffers, all of them inserted by repair
(``place``, ``wire``, ``load_slew`` and ``fanout`` cells), 48 scan flops and
75 gates. The changes by cell are listed below.

================================================  =====
Change                                            Cells
================================================  =====
``buf_2`` to ``buf_1``                            554
``buf_4`` to ``buf_2``                            118
``buf_8`` to ``buf_1``                            75
``buf_8`` to ``buf_2``                            51
``buf_4`` to ``buf_1``                            47
``buf_8`` to ``buf_4``                            25
``buf_16`` to ``buf_1``, ``buf_2``, ``buf_4``     5
``sdfrbpq_2`` to ``sdfrbpq_1``                    48
``a21oi_2`` to ``a21oi_1``                        38
``nor3_2`` to ``nor3_1``                          11
``mux2_2`` to ``mux2_1``                          9
Other gates and inverters                         17
================================================  =====

The flops keep their clock pin load, since Liberty gives ``sdfrbpq_1`` and
``sdfrbpq_2`` the same clock pin capacitance to within 0.1 aF, and no clock
tree cell is touched. Sizing took 108 s. Legalization moved no cell,
because every smaller cell keeps its origin inside its old footprint.

2 Routing
=========

The 1,994 nets on resized cells were routed again. The detailed router
started from 7,739 violations and reached none in five iterations (7,739,
1,067, 989, 14, 0). The antenna check then found 21 nets, and one round of
``repair_antennas`` (30 diodes) and routing ended with none (296, 29, 12,
0). The router's violation report is empty. Total wire went from
4,463,603 um to 4,463,282 um and vias from 598,630 to 598,858. Standard
cell area fell from 1,381,320 um2 to 1,376,650 um2 (ORFS final report).

3 Cause and fix
===============

The first trial (run ``zp1``, commit f6539ea) had no reroute guard. Its
sizing estimate kept every margin (worst setup +0.07 ns at slow), but once
routed and extracted the worst setup at slow fell from +0.050 ns to
+0.007 ns. The timing summary and two resized buffers of the worst path
(``u_cell[0].u_cell/s3_row[1]_reg`` to ``operand_x3[15]_reg``) read::

    func   slow   setup      0.007      0.000         0
         6    0.072    0.460    0.622    5.839 ^ u_cell[0].u_cell/place31266/X (sg13g2_buf_1)
         1    0.166    0.531    0.572    9.511 ^ u_cell[0].u_cell/place23940/X (sg13g2_buf_2)

The first of them took 0.583 ns in the sizing estimate.

The nets of resized cells and their neighbours came back from the router
with more wire, net23939 for example from 125 fF to 145 fF at typical.
Extraction changed the capacitance of 49,219 nets, 1,743 of them clock
tree nets by name (by up to 14 fF), because the router rips up neighbours
to clear the 8,064 violations of its first iteration. Between the sizing
estimate and extraction, paths through resized cells lost up to 0.29 ns
(0.15 ns at the 5th percentile) and paths through no rerouted net up to
0.10 ns.

The second trial (run ``zp2``, commit 5b2b0e3) required the margin and a
guard of 0.20 ns of every endpoint whose worst path passes a resized cell.
It ended at +0.012 ns. An endpoint already under the margin
(``u_filter/write_value[21]_reg``, +0.050 ns) could still take a resized
buffer on another of its paths, since only its worst path was checked, and
that path (``place25021``, ``buf_4`` to ``buf_2``) became the worst after
routing. The third trial (run ``zp3``, commit 8b1bf8b) binds the guard to
the cells instead. Every path through a resized cell keeps 0.30 ns at the
sizing, and every endpoint keeps the margin or its own slack from before.

4 Before and after
==================

The table compares run ``z``'s database with run ``zp3``'s result, both
timed on the stage's extraction.

================================  =====================  =====================
Figure                            Run z (input)          Run zp3
================================  =====================  =====================
Cells resized                                            998
Nets rerouted                                            1,994
Setup, func, slow / typ / fast    +0.050 / +2.178 /      +0.092 / +2.150 /
                                  +2.938 ns              +2.906 ns
Setup, shift, slow / typ / fast   +25.808 / +27.420 /    +25.589 / +27.293 /
                                  +28.290 ns             +28.240 ns
Hold, func, slow / typ / fast     +0.219 / +0.125 /      +0.240 / +0.130 /
                                  +0.030 ns              +0.032 ns
Hold, shift, slow / typ / fast    +0.219 / +0.125 /      +0.240 / +0.130 /
                                  +0.030 ns              +0.032 ns
Insertion at slow (own check)     1.733 to 2.203 ns      1.735 to 2.217 ns
Skew at slow / typ / fast         0.470 / 0.343 /        0.482 / 0.351 /
                                  0.276 ns               0.283 ns
Router violations, antennas       0, 0                   0, 0
Power, typical, estimate          85.347 mW              85.139 mW
================================  =====================  =====================

The worst setup path at slow is now ``u_filter/sum_re[15]_reg`` to
``write_value[9]_reg``, and the worst hold path at fast still ends at
``u_cell[1].u_cell/s7_row[3]_reg``. Run ``zp1`` ended at +0.007 ns of setup
and run ``zp2`` at +0.012 ns at slow, with hold at fast of +0.033 and
+0.032 ns. The clock tree check (``scripts/check_clock_tree.tcl``) read the
stage's SPEF files of the input and of the result. The latest sinks arrive
14 ps later, because the router moved clock wires beside the rerouted
nets.

5 Power
=======

``lp/eco_power_estimate.tcl`` reads the typical Liberty views, the typical SPEF
of the stage's extraction, the port driver and load of the constraints and
the workload activity that run ``z``'s sign-off recorded, as that run's
power step does, and sums the power of every instance. The groups below
are the script's own (a cell that drives a clock net counts as clock
network), not sign-off's.

==================  ==============  ==============  ==========
Group (mW)          Run z           Run zp3         Change
==================  ==============  ==============  ==========
Clock network       30.017          30.013          -0.004
Registers           28.977          28.978          +0.001
Other cells         18.077          17.872          -0.205
SRAMs               8.276           8.276           0
Total               85.347          85.139          -0.208
The 998 cells       1.246           1.061           -0.185
==================  ==============  ==============  ==========

The stage saves 0.21 mW, or 0.24% of the total. The same estimate on run
``z``'s database with sign-off's own SPEF file gives 85.347 mW as well, and
with sign-off's copies of the SRAM views 85.361 mW, which is sign-off's
``power_mw`` for run ``z``. With the kit's SRAM views the recorded activity
does not hold on the SRAM data outputs, so 1,098 pins on those nets have
none and the estimate is 0.014 mW low, before and after alike. The 30
antenna diodes of the result have no recorded activity and draw nothing.

Before routing, a sweep of the slew ceiling (without the guard) saved
0.17 mW at 0.35 ns (771 cells), 0.22 mW at 0.5 ns (1,117 cells) and
0.25 mW at 0.7 ns (1,565 cells). At 0.7 ns and 1.0 ns the first version
stopped on new slew violations, because the SRAM inputs allow less than
the flow's 1 ns (0.595, 0.476 and 0.38 ns at slow, typical and fast). Since
then a cell whose net breaks any limit is put back at once, and 0.7 ns ran
through.

6 Time
======

At 2 threads the stage took 66 min 47 s, and the power estimate 1 min 30 s
more, as listed below.

======================================  ============
Step                                    Time
======================================  ============
Timing before, both modes               4 min 19 s
Reading, SPEF files and sizing          about 4 min
Router start and pin access             8 min 43 s
Detailed routing                        18 min 32 s
Antenna repair and second routing       19 min 59 s
Fill and database                       about 2 min
ORFS final report and GDS               4 min 26 s
Timing after, both modes                4 min 18 s
Power estimate, before and after        1 min 30 s
======================================  ============

Runs ``zp1`` and ``zp2`` took 67 min 3 s and 67 min 30 s.

7 Not checked
=============

Sign-off was not run on run ``zp3``'s database, so slack with sign-off's
extraction and derates, electrical limits, clock pin slew, routing, DRC,
LVS, antennas by sign-off and equivalence are open. Power is an estimate
at the typical corner with the kit's SRAM views and the activity of run
``z``'s netlist. The stage's default input, release 1.2's
``lp_eco/6_final.odb``, does not exist yet, so the stage has run only on
release 1.0's layout, and ``make lp-power-recovery`` was only read with
``make -n``. A stage with a missing input was seen to stop before
it ran, the estimate without an activity file to stop, and the first
version of the sizing to stop on new slew violations (0.7 and 1.0 ns
ceilings). The stop for a miss that
remains with every cell of a round put back was not seen.

8 Open
======

The gain is small against the 17 mW that release 1.2 needs. Most data path
power sits in the 8,177 ``buf_1`` repair buffers, which no downsizing can
reach. The stage does not repair after routing, so a path that loses more
than the guard there (0.29 ns was seen without it) is only reported in
``eco_power_timing.txt``. The guard and the slew ceiling come from this
one layout. Rerouting disturbs paths and clock wires that the stage did
not touch, by up to 0.10 ns of setup and 14 ps of clock arrival here.
Hold has no guard, and the hold endpoints under the margin ended 2 ps
better than before.
