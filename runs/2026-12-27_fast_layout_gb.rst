==============================================
Run gb: release 1.5 layout at 8.0 ns
==============================================

Run ``gb`` is the first full layout of release 1.5: the release 1.4 sources
with ``fast/rtl_erratum.patch``, laid out by ``make fast-layout`` at 8
threads in the variant ``fast``, with the release 1.3 flow at a
``clk_core`` period of 8.0 ns. It started at 19:59 from synthesis, because
the erratum patch changed the sources of run ``ga``. Its settings differ
from run ``ga``'s only in the flow constraints of release 1.5
(``fast/constraints``), which leave out the scan enable's path into the
``clk_apb`` flops under the crossing bound. Both sign-off modes hold
``scan_en`` by case analysis, and in run ``ga`` that path was the worst of
the global route's repair at -0.231 ns. It shared the machine with the
trials below and with the function checks of the other release 1.5 work.

1 Stages
========

The figures of each stage are given below, at the slow corner in ``func``
mode. Up to the finish report they are the flow's own, on estimated
wires. From the clock balance on they are read on extracted parasitics
(``flow/scripts/eco_timing.tcl``), with the sign-off's capacitance scale of
1.12 at slow.

=============================  ==============  =======================================
Stage                          Setup (ns)      Note
=============================  ==============  =======================================
Synthesis                                      1,551,230 um2 with the SRAMs; the
                                               outline check reads 52.32%
Placement                      -0.00           after the flow's repair
Clock tree and repair          -0.15           30 endpoints below zero
Global route, before repair    -1.059          976 endpoints
Global route, after repair     -0.177          90 endpoints (run ``ga``'s trial:
                                               -0.231, on the scan enable)
Detailed route                                 0 violations
Finish report                  -0.22           TNS -0.43 ns
Routed, extracted              -0.659          30 endpoints; hold -0.077 ns
Clock balance                  -0.658          hold -0.236 ns; skew 0.577 ns
ECO                            +0.004          hold +0.115 (slow), +0.030 (fast)
Power recovery                 +0.040          hold +0.144 (slow), +0.054 (fast);
                                               831 cells resized
Timing fix (published)         +0.056          hold +0.060 (fast); 22 cells resized,
                                               14 pins swapped, 5 hold buffers
=============================  ==============  =======================================

Release 1.3 read -0.891 ns before the global route's repair at 8.51 ns
(run ``sa``) and -0.113 ns once routed and extracted, so at 8.0 ns the
global route starts only 0.17 ns worse, while the routed design reads
0.55 ns worse, close to the 0.51 ns of the shorter period.

The worst routed path ran from ``u_cell[1].u_cell/s3_row[1]_reg`` into
``s4_gain_sum[19]_reg`` at -0.659 ns: the row index drives the select
lines of the gain read through a chain of four ``buf_1`` cells, and one
``mux2_1`` of the read drives 0.286 pF at a slew of 1.80 ns.

::

    5  0.159  1.005  1.037  3.281 ^ u_cell[1].u_cell/s3_row[1]_reg/Q (sg13g2_sdfrbpq_1)
    8  0.071  0.456  0.705  3.986 ^ u_cell[1].u_cell/place34076/X (sg13g2_buf_1)
    ...
    2  0.286  1.801  1.381  7.218 ^ u_cell[1].u_cell/_24331_/X (sg13g2_mux2_1)
                                 -0.659   slack (VIOLATED)

The ECO resized 26 cells and swapped 8 pins for setup (its repair read
+0.051 ns on its own estimate), added 90 hold buffers, and routed the
changed nets again without violations. Extracted again, the design read
+0.004 ns of setup at slow and +0.030 ns of hold at fast.

2 Trials beside the run
=======================

Four trials were judged at the tree or the global route while run ``gb``
ran. None of them is in the flow.

- **Synthesis effort.** ABC mapped the rotation cells and the vectoring
  unit against 7,000 ps instead of 8,000 ps (variant ``fast_s7``, with a
  trial setting of the synthesis script that was not kept). Their area
  changed by 4 um2 in all, and the tree's paths read exactly as in run
  ``gb`` (-0.15 ns, the same worst paths). ABC already maps these
  multipliers for delay at 8,000 ps, so more effort there gains nothing.
- **Setup margin after the tree, by hand.** A setup repair with a margin of
  0.2 ns on run ``gb``'s tree (``repair_timing -setup_margin 0.2``) took the
  worst slack from -0.15 to +0.09 ns in 25 s for 786 um2. The history SRAM's
  read path then limits it.
- **Setup margin after the tree, in the flow** (variant ``fast_m``, the same
  repair inside the tree step with XPIC_CTS_SETUP_MARGIN at 0.2). The global
  route read -0.835 ns before its repair (run ``gb``: -1.059) and -0.218 ns
  with 52 endpoints after it (run ``gb``: -0.177 with 90), so the margin is
  lost again by the global route's own repair.
- **Wire estimates at sign-off's RC corners and a 0.6 ns slew limit**
  (variant ``fast_b``: capacitance scaled by 1.12 at slow and 0.88 at fast in
  every stage, the flow's data slew limit at 0.6 ns instead of 1.0 ns, and
  the margin above). Placement read +0.11 ns. It was stopped at the tree,
  because run ``gb`` met setup after its ECO.

3 Mend step and sign-off
========================

``signoff run signoff/xpic_rls_fast.toml --record`` on the timing fix's
layout failed ``electrical`` (17 of 19 items) on two input pins of history
SRAM 0 at slow, against the SRAM's own limit of 0.5952 ns. Every other
check that had ended by then passed, ``slack`` among them. The run was
stopped in ``drc``.

::

    u_history/u_ram0/u_macro/A_DIN[20]      0.595200    0.752948   -0.157748 (VIOLATED)
    u_history/u_ram0/u_macro/A_DIN[15]      0.595200    0.626983   -0.031783 (VIOLATED)

Each pin is driven by a ``buf_1`` about 330 um away, behind the delay cell
that the ECO's hold repair put in front of it. A trial on the extracted
parasitics of the views read 0.220 and 0.189 ns with a ``buf_4`` (0.388 and
0.325 ns with a ``buf_2``), and 0.191 and 0.182 ns of hold left at those
pins. ``fast/fix_config.mk`` names the two drivers, and the mend step of
release 1.3 (``spare/mend.tcl``, variant ``fast_mend``, 13 min) sized them
to ``buf_4`` and routed their four nets again with 0 violations. The slack
on its extracted wires stayed +0.056 ns at slow and +0.060 ns of hold at
fast. It was run as ``make fast-mend-run``, because a ``make fast-layout``
in this build folder would have run every stage again: the flow
constraints' date had changed with a trial setting that was taken out
again.

The views were written again from the mended layout (``make
fast-handoff``, pin order equal to release 1.0's, ``clk_core`` at 8.0 ns in
the functional SDC) and committed. ``signoff run
signoff/xpic_rls_fast.toml --record`` on the mended layout then ended
``SIGNOFF PASS xpic_rls_fast: 30 passed`` in 48 min (41 of them in
``drc``), with these figures:

::

    figures: bench_update_cycles=291 bench_send_update_cycles=291 bench_freeze_update_cycles=291
      synth_cells=66916 die_area_um2=3.0894e+06 core_area_um2=3.0121e+06 cell_area_um2=1.3263e+06
      wire_length_um=4.4329e+06 power_mw=64.328 period_ns=8 setup_slack_ns=0.055738
      hold_slack_ns=0.060066 timed_endpoints=40868 exceptions=13 excepted_endpoints=8024 max_delays_ns=68
    SIGNOFF PASS xpic_rls_fast: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path at slow is history SRAM 0's read into
``u_history/u_ram0/rdata[16]_reg`` (+0.056 ns), whose clock-to-output takes
6.8 ns of the period with the late derate. ``make fast-own-checks`` on the
same database passed all 15 own checks:

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
Clock tree, slow       insertion 1.905 to 2.439 ns (2.561 ns with the late
                       derate), skew 0.534 ns over 7,786 sinks
Clock tree, typ, fast  skew 0.397 and 0.316 ns
Outline                52.32%, aspect ratio 1.4991
Scan shift             7,885 flops on 8 chains, 0 mismatches, 96 spare flops
                       exempt
Spare groups           48 complete; 31 placed cells beyond 200 um of a group
                       centre, the farthest at 260.7 um
sky130 reference       all 12 runs of the release 1.5 bench pass at 80 MHz;
                       traces identical over 25,998 cycles
Memory map             6 memories, 72 clock gates, version field 0x0105
Output comparison      ``OUTPUTS PASS`` in all 12 runs against the erratum-only
                       synthesis, no set accepted after a race
Others                 views, view period, pin order, TopMetal2, vectoring
                       cycles (9), wrappers, four-state reset
=====================  ===========================================================

``signoff run signoff/xpic_rls_fast.toml --release`` at commit e0f0cc6,
with the figures that the run above recorded, ended ``SIGNOFF PASS
xpic_rls_fast: 32 passed`` in 27 min. All 17 planted faults of the own
checks were caught (the 16 of release 1.3 on the release 1.5 database and
sources, and the output comparison with ``tap_data[0]`` of the layout
netlist inverted, which printed ``FAIL  workload  set 1 of``), and
``record`` passed 18 of 18. In that run ``drc`` left out the kit's extra
rules, as it does for a release of over 10,000 cells; the ``--record`` run
above ran them.

4 Run sd: make signoff from an empty build folder, stopped
==========================================================

Run ``sd`` is ``make signoff`` at commit a686f30 in a clean clone with an
empty linked build folder and an empty home folder, on a machine that ran
nothing else, started at 23:58. It reached the clock tree step at 00:13,
the global route at 00:21, the end of detailed routing at 00:51, the end
of the clock balance at 01:03 and the ECO at 01:06. Its databases after the
tree, after routing (``6_final.odb``) and after the clock balance are
identical byte for byte to run ``gb``'s, and its global route repair ended
at -0.177 ns with 90 endpoints, as in run ``gb``. It was stopped in the
ECO at 01:08, so that the landing's checks run on an idle machine. The
ECO, power recovery, timing fix and mend steps of run ``gb`` took about 60
min beside other work, and its sign-off 48 min and own checks 16 min, so a
whole ``make signoff`` is estimated at about 3 hours at 8 threads. That
estimate is not a measurement.
