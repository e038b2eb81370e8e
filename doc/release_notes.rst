=======================================
Fernier-XPIC RLS engine: release notes
=======================================

1 Release 1.5
=============

Release 1.5 of ``xpic_rls`` is the 125 MHz grade of release 1.4: the same
function (``SEND`` and ``FREEZE``) with ``clk_core`` at 8.0 ns at the slow
corner, laid out again in the outline, pins and pin order of release 1.0,
so that a top that holds release 1.4 changes only its timing views. ``ID``
reads ``0x58500105``. No pipeline stage was needed, so every latency in
cycles is release 1.4's. Against release 1.4 it changes three behaviours
at the ports:

- No configuration transfer starts while the APB side is in reset, so an
  update that starts during an APB reset works with the set before it or
  with the set in flight, never with the reset set (the crossing erratum;
  interface, section 6.1).
- A new ``DECIM`` applies from the next decision checked: a decision is
  selected when the decimation count is at least the ``DECIM`` of that
  decision (interface, section 3.2).
- Every configuration write made during a core reset is in the first set
  that the core takes after the reset, so the first initialization and the
  decision rules use the values last written (interface, section 6.1).

The bench asserts the erratum outcome in both clock phases of the freeze
run's APB reset sweep, and tests both rules in its ``config`` and
``resets`` runs. It passes its 12 runs at 125 MHz on the release 1.5
sources; the release 1.4 crossing fails the freeze run, and the sources
without the rules patch fail the ``config`` and ``resets`` runs.

The timing changes against the release 1.3 flow and what each gained are
given below. The figures are setup slack at the slow corner.

==========================================  ==============================================
Change                                      Gain
==========================================  ==============================================
``XPIC_CORE_PERIOD`` at 8.0 in the flow     the flow and ABC aim at 8.0 ns; placement
and ABC's delay target at 8,000 ps          meets it (+0.01 ns, run ``ga``)
Flow constraints of release 1.5 leave out   the global route's repair no longer stops on
the scan enable's path into ``clk_apb``     that path (-0.231 ns in run ``ga``'s trial)
flops, which no sign-off mode times
ECO, power recovery and timing fix of       routed -0.800 ns, after the timing fix
release 1.3, unchanged                      -0.355 ns (run ``lm``)
Mend step: a buffer on one gain-update      +0.032 ns (run ``ln``), and the clock tree
driver, one row register's clock pin on     within its limits at slow (2.593 ns with the
an earlier tree net, and one tree buffer    late derate, skew 0.488 ns, against 2.833
moved below an SRAM to its leaves           and 0.717 ns without the move)
==========================================  ==============================================

The layout is run ``ln`` (``runs/2026-12-28_fast_mend_ln.rst``, with the
stages before the mend in ``runs/2026-12-28_fast_layout_lm.rst``): ``make
fast-layout`` at 8 threads with the release 1.3 flow at 8.0 ns, then the
mend step of ``fast/fix_config.mk``, which also sizes the driver of history
SRAM 0's ``A_ADDR[0]`` for the SRAM's slew limit. ``signoff run
signoff/xpic_rls_fast.toml --record`` at commit 968f17a ended SIGNOFF PASS
with 29 checks: setup +0.032 ns at slow, hold +0.030 ns at fast, and
64.80 mW at 125 MHz, under the goal of 72.6 mW. All 15 own checks passed,
among them the clock tree, the sky130 reference build and the output
comparison against a synthesis of the release 1.4 sources with the erratum
and rules patches alone. The release run
(``--release``) at commit e0a2c27 ended SIGNOFF PASS with 31 checks, all 17
planted faults of the own checks caught and record passing 18 of 18. One
``make signoff`` of this release from an empty build folder has not run.

The release contains the erratum and rules patches, the bench patch and the flow
settings in ``fast/``, the LEF and Liberty views in ``views/fast/`` and the
sign-off configuration ``signoff/xpic_rls_fast.toml``.

2 Release 1.4
=============

Release 1.4 of ``xpic_rls`` adds ``CTRL[4] FREEZE``, with which software
holds the loads that follow updates while the engine keeps tracking, and
sends the current set with ``SEND`` when it is wanted (interface, section
4.2). ``ID`` reads ``0x58500104``. Every other function is release 1.3's.
With ``FREEZE`` at 0 its outputs are release 1.3's in every cycle.

Release 1.4 is a change in metal only on the release 1.3 layout (run fb,
``runs/2026-12-27_freeze_eco_fa.rst``). No cell was added, removed, moved or
resized, and the filler cells are unchanged. The new logic takes 12 gates
and 4 flops of the spare groups (4 ``mux2``, 3 ``nand2``, 2 ``a21oi``, 2
``inv``, 1 ``nor2`` and 4 ``sdfrbpq_1``), and two version bits move to the
other tie. The held copy of ``FREEZE`` in the crossing has no reset, as the
other held payload flops, so its flop's reset pin sits on its group's
``tiehi``. 53 nets were routed again, and the masks from Metal1 to Metal5
with Via1 to Via4 change; every base layer, TopVia1 and TopMetal1 are
release 1.3's.

``signoff run signoff/xpic_rls_freeze.toml --record`` at commit 1783bff
ended SIGNOFF PASS with 31 checks: setup +0.167 ns at slow, hold +0.055 ns
at fast and 60.51 mW, under the goal of 68.3 mW, with the frozen base
layers, pins, pin order, outline, TopVia1 and TopMetal1 unchanged. The
release run (``--release``) at commit 8962761 ended SIGNOFF PASS with 33
checks, all 20 planted faults of the own checks caught and record passing
18 of 18. The first ECO (run fa), on the release 1.3 layout before that
release's mend step, had failed 12 Metal2 spacing violations of the spliced
routes and 3 drivers with 9 loads against the fanout limit of 8; run fb
holds the nets near the changed pins as routed wires and leaves out nets
that already have 8 loads. The bench, with a run for every rule of
interface section 4.2, passes its 12 runs, with coverage and both mutant
bars held. One ``make signoff`` from an empty build folder at commit
7794607 (run sc, ``runs/2026-12-27_signoff_sc.rst``) built this release
again with a database and netlist identical byte for byte to run fb's, and
ended SIGNOFF PASS with 31 checks and all 14 own checks passing.

The release contains the RTL, bench and vector patches in ``eco/freeze/``,
the ECO scripts there, the LEF and Liberty views in ``views/freeze/`` and the
sign-off configuration ``signoff/xpic_rls_freeze.toml``.

3 Release 1.3
=============

Release 1.3 of ``xpic_rls`` is the tape-out base: the release 1.2 function
laid out again with 48 spare cell groups and a version field of 16 tie cells
(plan, section 12). ``ID`` reads ``0x58500101``, as in releases 1.1 and 1.2.
Each group holds 2 scan flops, 4 ``nand2``, 4 ``nor2``, 2 ``inv``, 2
``mux2``, 2 ``xor2``, 2 ``a21oi``, 2 ``o21ai``, 2 ``buf_4``, a delay cell and
both tie cells, with every input tied low and every output open. The groups
lie on a grid that leaves no placed cell more than 200 um from one, except
30 port cells at the south edge of the clock entry (up to 248 um), and at
half its pitch over the APB registers, crossing, sequencer and tap-load
control. No group lies in an SRAM halo or in the clock entry's keep-out.

Release 1.3 is the layout of run sa (``runs/2026-12-27_spare_layout_sa.rst``).
``signoff run signoff/xpic_rls_spare.toml --record`` at commit 37bb1fc
ended SIGNOFF PASS with 30 checks: setup +0.167 ns at slow, hold +0.055 ns
at fast and 60.50 mW, under the goal of 68.3 mW. The release run
(``--release``) at commit 1783bff ended SIGNOFF PASS with 32 checks, all 17
planted faults of the own checks caught and record passing 17 of 17. Every
own check passed, among them 48 complete spare groups, the outline at
52.27%, the clock tree (2.603 ns of insertion with the late derate, 0.483 ns
of skew at slow) and the scan shift with the 96 spare flops exempt. One
``make signoff`` from an empty build folder at commit 7794607 (run sc,
``runs/2026-12-27_signoff_sc.rst``) built this layout again in 144 min,
identical byte for byte to run sa's, and ended SIGNOFF PASS with 30 checks
and all 14 own checks passing.

The release contains the RTL patch ``spare/rtl.patch``, the settings and
steps of ``spare/``, the memory and clock-gate table
``doc/memory_map_spare.rst``, the LEF and Liberty views in ``views/spare/``
with the pin order, equal to release 1.0's, and the sign-off configuration
``signoff/xpic_rls_spare.toml``.

4 Release 1.2
=============

Release 1.2 of ``xpic_rls`` is the release 1.1 function, ``CTRL[3] SEND``
included, laid out again from synthesis for power (plan, section 10). Its
ports, registers, pin order and timing constraints are those of release
1.1, and no output changes in any cycle: its output traces equal those of
the release 1.1 synthesis over the trace bench and all 12 runs of the
sign-off bench. ``ID`` reads ``0x58500101``, as in release 1.1.

Release 1.2 is the layout of run lpb (``runs/2026-12-26_lp_layout_lpb.rst``).
``signoff run signoff/xpic_rls_lp.toml --record`` at commit 719c2be ended
SIGNOFF PASS with 30 checks, and every own check passed. It draws 60.91 mW
at the typical corner on the sign-off workload, 24.51 mW (28.7%) below
release 1.1 and under the goal of 68.3 mW. The release run, ``signoff run
signoff/xpic_rls_lp.toml --release`` at commit 719c2be with the
``runs/signoff.csv`` that the sign-off run had just recorded, ended SIGNOFF
PASS with 32 checks in 27 minutes: all 13 planted faults of the own checks
were caught, and record passed with 17 of 17 figures. One ``make signoff``
of all three releases at commit 7c9f72d (run ac,
``runs/2026-12-26_signoff_ac.rst``) ended SIGNOFF PASS for all three
configurations, with every own check passing and this release's figures
unchanged, and so did ``make signoff-releases`` at commit 7794607 (run ad,
``runs/2026-12-27_signoff_sc.rst``, section 2), whose release 1.2 netlist
and database are identical to run lpb's.

The release contains the RTL patch ``lp/rtl.patch`` on the release 1.1
sources, the settings and steps of ``lp/``, the memory and clock gate table
``doc/memory_map_lp.rst``, the LEF and Liberty views in ``views/lp/`` with
the pin order in ``views/lp/xpic_rls_pins.rst``, equal to release 1.0's,
and the sign-off configuration ``signoff/xpic_rls_lp.toml``.

5 Power by group
================

The sign-off's power of releases 1.1 and 1.2 by group is listed below, in
mW, with the change that each difference mainly comes from.

=====================  ===========  ===========  ========  ==========================================
Group                  1.1 (zr)     1.2 (lpb)    Gain      Main change
=====================  ===========  ===========  ========  ==========================================
Clock network          32.41        12.09        20.32     Tree sized to its loads and balanced after
                                                           routing (R9-1), no load cells, 14 new gates
Flops                  29.00        25.28        3.72      Register clock gating (R9-2)
Logic and data         15.72        15.26        0.46      Idle data paths (R9-4) and downsizing after
buffers                                                    the ECO (0.22 mW from run lpa to lpb)
SRAMs                  8.29         8.29         0
Leakage                0.02         0.02         0
Total                  85.42        60.91        24.51
=====================  ===========  ===========  ========  ==========================================

The free clock leaves take 5.85 mW in release 1.2 against 18.50 mW, and
the free upper buffers 5.16 mW against 9.75 mW. The balance after routing
cost 0.16 mW of the clock group against run lpa, which had no balance. The
split of the clock and flop gains between tree sizing and gating rests on
the groups of these runs and is not measured by a run for each change.

6 Targets and results
=====================

The targets against run lpb's measurements are listed below.

===============================  ===============================  ===========================
Target                           Specification                    Release 1.2 (run lpb)
===============================  ===============================  ===========================
Update interval, two cells       at most 320 cycles               291 cycles, also with
                                                                  ``SEND`` in every cycle
Setup at slow, typical, fast     slack at least 0                 +0.113, +2.159, +2.842 ns
Hold at slow, typical, fast      slack at least 0                 +0.142, +0.084, +0.048 ns
Core clock insertion, slow       at most 2.7 ns                   2.601 ns with the late
                                                                  derate
Core clock skew, slow            at most 0.6 ns                   0.478 ns
Clock pin slew                   at most 150 ps                   130 ps
Scan shift, 8 chains             every bit through                7,881 flops
Routing, DRC, LVS                clean                            clean
Static IR drop                   3% per rail                      0.083%
Power                            at most 68.3 mW (own goal)       60.91 mW
Line and branch coverage         90%                              100%, 99.7%
Mutants caught                   85% all, 70% control             90.0%, 80%
===============================  ===============================  ===========================

Hold is the same in both modes to the picosecond. Figures at the SRAM pins
are estimates from the kit's Liberty views of the SRAMs. The insertion
delay is 0.29 ns longer than release 1.1's, within the limit, so a
top-level tree must allow for the latency of ``views/lp/``.

7 Release 1.1
=============

Release 1.1 of ``xpic_rls`` adds ``CTRL[3] SEND``. Writing it asks for the
current weight set to be sent to the XPIC filter again, for a filter that
lost its taps without the engine being reset (interface, section 4.1).
``ID`` reads ``0x58500101``. Everything else behaves as in release 1.0.

Release 1.1 is the layout of run zr, an ECO on the routed layout of run z
(plan, section 9). One ``make signoff`` at commit f48396c built the ECO and
ended SIGNOFF PASS for both configurations, ``signoff/xpic_rls.toml`` (30
checks) and ``signoff/xpic_rls_resend.toml`` (31 checks), with every own
check of both passing. It ran in the build folder of run z, and its release
1.0 stages were kept because none of their inputs had changed since run z.
The release run, ``signoff run signoff/xpic_rls_resend.toml --release`` at
commit f48396c with the ``runs/signoff.csv`` that the sign-off run had just
recorded, ended SIGNOFF PASS with 33 checks in 30 minutes: all 12 planted
faults of the own checks were caught, and record passed with 17 of 17
figures. Its DRC leaves out the kit's extra rules, as signoff does for a
release above 10,000 cells, and the sign-off run passed them on the same
database. The block is signed off at release 1.1. The record is ``runs/2026-12-26_eco_resend_zr.rst``.

The release contains the RTL and testbench changes as patches in
``eco/resend/`` on the frozen release 1.0 sources, the ECO scripts that
build the layout from the release 1.0 database (``make eco-resend``), the
LEF and Liberty views in ``views/resend/`` with the pin order in
``views/resend/xpic_rls_pins.rst``, equal to release 1.0's, and the
sign-off configuration ``signoff/xpic_rls_resend.toml``. The constraints are
those of release 1.0.

8 The ECO
=========

The ECO's size is given below. The names of the added cells start with
``eco_resend_``, and the six new flops keep their RTL names.

=============================  ==============================================
Item                           Run zr
=============================  ==============================================
Changed registers              ``u_apb_regs/apb_rdata[0]_reg``,
                               ``u_sequencer/load_start_reg``
New registers                  ``cmd_send``, ``send_pending`` and
                               ``hold_send`` (``clk_apb``), ``core_cmd_send``,
                               ``send_pending`` and ``send_armed``
                               (``clk_core``)
Cells added                    102 (81 copied gates, 6 flops, 1 clock leaf
                               buffer, 14 fanout buffers)
Cells removed, resized, moved  9, 0, 0
Nets rerouted                  213
Scan chains                    chain 1 with 1,103 flops (3 more), chain 7
                               with 175 (3 more), 7,881 flops in all
Wire                           4.474 m (4.464 m in release 1.0)
=============================  ==============================================

9 Targets and results
=====================

The targets against run zr's measurements are listed below, beside release
1.0's.

===============================  ===============================  ===========================  ===========================
Target                           Specification                    Release 1.0 (run z)          Release 1.1 (run zr)
===============================  ===============================  ===========================  ===========================
Update interval, two cells       at most 320 cycles               291 cycles                   291 cycles, also with
                                                                                               ``SEND`` in every cycle
Setup at slow, typical, fast     slack at least 0                 +0.050, +2.179, +2.940 ns    +0.055, +2.177, +2.940 ns
Hold at slow, typical, fast      slack at least 0                 +0.219, +0.125, +0.030 ns    +0.219, +0.125, +0.030 ns
Core clock insertion, slow       at most 2.7 ns                   2.313 ns with the late       2.313 ns with the late
                                                                  derate                       derate
Core clock skew, slow            at most 0.6 ns                   0.470 ns                     0.469 ns
Clock pin slew                   at most 150 ps                   123 ps                       123 ps
Scan shift, 8 chains             every bit through                7,875 flops                  7,881 flops
Routing, DRC, LVS                clean                            clean                        clean
Static IR drop                   3% per rail                      0.096%                       0.096%
Power                            recorded                         85.36 mW                     85.42 mW
Line and branch coverage         90%                              100%, 99.7%                  100%, 99.7%
Mutants caught                   85% all, 70% control             96.7%, 80%                   96.7%, 80%
===============================  ===============================  ===========================  ===========================

Hold is the same in both modes. Figures at the SRAM pins are estimates
from the kit's Liberty views of the SRAMs, as in release 1.0.

10 Open items
=============

The open items of release 1.0 (section 14) stand. The trace comparison
against the sky130 reference runs the release 1.0 trace bench on the
patched RTL, which writes no ``SEND``, so ``SEND`` is covered by the
sign-off bench and its gate-level runs, not by the trace comparison. The
five mutants that survive the release 1.1 draw are those of release 1.0.

11 Release 1.0
==============

Release 1.0 of ``xpic_rls`` is the layout of run z, built by ``make
signoff`` from a clean checkout and signed by ``signoff run
signoff/xpic_rls.toml --release`` at commit 396fa53. The records are
``runs/2026-12-25_signoff_z.rst`` and ``runs/runs.rst``. The ``make
signoff`` of run z ran at commit 1d17e7f, whose database and build inputs
commit 396fa53 keeps unchanged, and ended SIGNOFF PASS with every own check
passing. The release run at 396fa53 ended SIGNOFF PASS with 32 checks, the
12 planted faults of the own checks among them. The block is signed off.

The release contains the RTL in ``rtl/``, the constraints in
``flow/constraints/``, the LEF and Liberty views in ``views/`` with the pin
order in ``doc/pin_order.inc``, and the flow that rebuilds the GDS, the
netlist with scan, the SPEF and the SDC of the hand-off (``make handoff``,
``doc/integration.rst``). No ECO has been asked for at this release, so
``eco/`` is absent.

12 Changes since run x
======================

The changes that run z brings over the previous full run are listed below.

=================================  ==============================================
Change                             Effect in run z
=================================  ==============================================
Operand registers ahead of the     vectoring paths off the worst list (setup
four vectoring multipliers         -0.782 ns in run x, +0.050 ns worst now)
ECO moves clock pins with detour   skew 0.471 ns at slow in the own check
edges to nearby buffers            (run x 0.553 ns)
ECO repairs slew and capacitance   no capacitance or slew over any limit
(``repair_design``)                (run x 364 fF against 300 fF)
ECO margins of 0.10 ns (setup)     setup +0.050 ns, hold +0.030 ns
and 0.06 ns (hold)
ECO with up to three antenna       no antenna violation
rounds
Hand-off SPEF divider ``|``        every clock net annotated when read back
Saturation testbench run           negative clamp of ``f`` reached, mutants
                                   96.7% over all modules
=================================  ==============================================

13 Targets and results
======================

The targets of the statement of work and the locked limits are listed
below against run z's measurements.

===============================  ===============================  ==========================================
Target                           Specification                    Run z
===============================  ===============================  ==========================================
Update interval, two cells       at most 320 cycles               291 cycles
Vectoring step                   at most 11 cycles a column       9 cycles
Synthesized cells                about 33,000 (ceiling 99,000)    68,018 (64,584 logic cells)
Starting utilization, aspect     52%, 1.5:1                       52.19%, 1.4991
Setup at slow, typical, fast     slack at least 0                 +0.050, +2.179, +2.940 ns
Hold at slow, typical, fast      slack at least 0                 +0.219, +0.125, +0.030 ns
Core clock insertion, slow       at most 2.7 ns                   2.313 ns with the late derate
Core clock skew, slow            at most 0.6 ns                   0.470 ns
Clock pin slew                   at most 150 ps                   123 ps
Scan shift, 8 chains             every bit through                7,875 flops, 0 mismatches
TopMetal2 shapes                 none                             none
Routing, DRC, LVS                clean                            clean (SRAMs as black boxes)
Static IR drop                   3% per rail                      0.096% (1.15 mV)
Power                            recorded                         85.36 mW (testbench activity)
Line and branch coverage         90%                              100%, 99.7%
Mutants caught                   85% all, 70% control             96.7%, 80%
===============================  ===============================  ==========================================

Figures at the SRAM pins rest on the kit's Liberty views of the SRAMs and
are estimates from those views. The IR drop holds every TopMetal1 pin at the
supply voltage, and the chip grid's share of the limit is given in the
integration notes.

14 Open items
=============

``signoff/pending`` holds one row, which is the project's own and not a
check of the sign-off. Every cell of a rotation unit should lie inside its
region (plan, section 7.3), and run z places 90.70% of cell 0 and 88.96% of
cell 1 there. Holding the rest inside overflowed global routing in runs q,
r and s, and fences stopped the placer, so the flow keeps the global
placer's result, whose global route has no overflow and no signal net over
an SRAM. ``tb/pending`` does not exist, because no testbench item is open.

Five mutants of the sign-off draw survive (one over all modules, four in
control logic). None of them was found to change a port, and the README
gives the reason for each. This rests on reading the RTL and on assertions
in a scratch copy, not on a proof.
