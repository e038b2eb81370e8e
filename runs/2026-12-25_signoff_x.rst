==========================================
Run x: make signoff from a clean checkout
==========================================

Run ``x`` is ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit b7210c9 with an empty build folder. It was stopped during
its first global placement, the clone was brought to commit 862e665, which
changed only the ECO stage (``flow/flow.mk``, ``flow/scripts/eco.tcl``), and
``make signoff`` was started again in the same folder, so synthesis and the
floorplan came from the first start with unchanged inputs. Before the
sign-off step the clone was brought to commit 0616e4c, which changed only
``signoff/pending`` and run records. The flow is that of plan section 7 with
the free placement (``XPIC_REGIONS = 0``), cells beside the SRAM pins,
buffers at the scan ports, and the ECO at the slow, typical and fast corners.

Flow
====

The stage times at 8 threads are listed below.

=====================================  ============
Stage                                  Time
=====================================  ============
Synthesis                              1 min 27 s
Floorplan, grid                        45 s
Global placement                       10 min 7 s
Repair and detailed placement          9 min 4 s
Clock tree and its repair              6 min 57 s
Global route and its repair            24 min 2 s
Detailed route                         43 min 23 s
Fill, final report and GDS             6 min 25 s
ECO with its timing, report and GDS    22 min
=====================================  ============

After global placement 2,007 cells were moved beside their SRAM pins and 24
buffers inserted on SRAM inputs that two SRAMs share. Placement ended at WNS
-0.05 ns and TNS -0.13 ns at slow in ``func``. Global routing converged with
no overflow (30.62% usage, ``excerpts/final_congestion.txt``), and its repair
ended at setup WNS -0.549 ns and hold +0.030 ns. The detailed router reached
no violation in seven iterations, and two rounds of antenna repair (19 and
then 1 violation) needed four and two more. The ECO buffered two register
clock pins over 140 ps at typical, resized 34 cells, inserted 45 hold
buffers, and routed the 564 touched nets with no violation in four
iterations.

==========================  ==================  ==================
ECO, slow, ``func``         Before              After
==========================  ==================  ==================
Setup WNS / TNS (ns)        -0.796 / -13.69     -0.782 / -12.05
Setup endpoints missing     35                  28
Hold WNS at fast (ns)       -0.029 (8)          -0.004 (1)
Hold WNS at typical (ns)    +0.013              +0.075
==========================  ==================  ==================

Sign-off
========

``signoff run signoff/xpic_rls.toml --record --out build/signoff/full`` ended
SIGNOFF FAIL with 26 checks passed, slack and electrical open on their
pending rows, and two checks failed: ``clocks`` on its pending row alone
(every clock item passed, so the row was removed), and ``rebuilt``, because
the committed views were still run ``j``'s. The views of this run were then
committed (``make handoff-commit``). Its figures: 66,865 synthesized cells
(63,488 logic cells), die 3.089 mm2, cells 1.393 mm2 (62.9% of the core with
the SRAMs), 4.43 m of wire, no router or DRC violation, 84.92 mW, static IR
drop 0.12% (1.40 mV).

The verdicts are listed below against run ``j``'s.

=============  ======================================  ==========================================
Check          Run ``j``                               Run ``x``
=============  ======================================  ==========================================
routing        750 violations                          pass
drc            94 errors                               pass (45 minutes)
lvs            10 shorts                               pass
rtl            3,127 registers unpaired                pass (544 of 25,370 points by simulation)
clocks         73 pins over 150 ps                     pass (worst 106 ps at typical)
slack          setup -1.40 ns, hold -0.44 ns           setup -0.782 ns (28 endpoints), hold
                                                       -0.004 ns at fast (1 endpoint)
electrical     SRAM pins, clock roots                  4 outputs over 300 fF (364 fF at slow)
rebuilt        pass                                    fail (views of run ``j`` committed)
=============  ======================================  ==========================================

Every other check passed: lock, design, bench (291 cycles an update),
coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
macros, grid, antenna, power, ir, corners, parasitics, constrained,
exceptions, sdc and goals. The record was written to ``runs/signoff.csv``.
The planted faults are run only by ``--release``.

With run x's views committed and the clocks row removed (commit 70557a8),
``signoff run signoff/xpic_rls.toml --only lock,rebuilt,clocks,slack,electrical
--out build/signoff/recheck`` on the same database ended SIGNOFF PARTIAL:
lock, rebuilt (6 of 6 views) and clocks passed, and slack and electrical
stayed open on their rows, so no check failed outside ``signoff/pending``.

Open misses
===========

The five worst setup endpoints in sign-off's report are bits of
``u_vectoring/product0`` (``excerpts/final_setup_slow_x.txt``), as were all
but two of the 27 failing endpoints after run ``w``'s ECO. Its path from a select register
through the operand multiplexer and the Booth multiplier of vectoring
multiplier 0 takes 8.5 ns of logic, and its launch clock arrives 0.34 ns
after its capture clock. The registers that ``product0`` feeds have 2.2 ns
or more to spare, but the clock limits leave no room to delay its clock:
insertion is already 2.43 ns of the 2.57 ns that the late derate allows.
The fix is in the RTL, a register between the operand selection and the
multiply of multiplier 0, within the vectoring step's 11 cycles (9 now).

The one hold miss (``excerpts/final_hold_fast_x.txt``) ends at
``u_cell[1].u_cell/gain_value[39]_reg``, whose clock the ECO delayed with
its slew buffer after the hold endpoints were listed.

The four capacitance misses are multiplexer outputs of cell 1 placed south
of bank A whose loads lie north of it, so that each wire runs round the bank
through the centre gap. The ECO now runs ``repair_design`` (commit after
862e665). Tried on run ``w``'s routed database, the ECO's own report after it
listed no slew or capacitance violator, and hold closed at +0.030 ns at fast.

The own clock tree check fails at slow: insertion 1.778 to 2.429 ns (2.550 ns
with the late derate, within 2.7 ns), but skew 0.651 ns over flops and SRAMs
against 0.6 ns. The latest registers are the tap-load output registers at
the east edge, 2.43 ns. Typical (0.466 ns) and fast (0.354 ns) pass.

Own checks
==========

``make own-checks``, ``make scan-check`` and ``make ref-checks`` on the same
database (``excerpts/final_own_checks_x.txt``) are listed below. The whole
``make signoff`` took 3 hours 15 minutes from its second start.

===================  =======  ====================================================
Check                Verdict  Figure
===================  =======  ====================================================
views                pass     every view read back, pins on their sides
clock tree, slow     fail     insertion 1.778 to 2.429 ns, skew 0.651 ns
clock tree, typ      pass     insertion 1.149 to 1.615 ns, skew 0.466 ns
clock tree, fast     pass     insertion 0.789 to 1.142 ns, skew 0.354 ns
outline              pass     51.84%, aspect 1.4991
TopMetal2            pass     no shape
vectoring cycles     pass     9 cycles a column
scan shift           pass     8 chains, 7,861 flops, 0 mismatches
reference checks     pass     sky130 synthesis 51,061 cells, its netlist passes
                              the 11 bench runs, traces identical over 25,998
                              cycles, wrappers, four-state reset, memory map
===================  =======  ====================================================

Run ``w`` (commit 04469d8, before the scan port buffers and the ECO's typical
corner) went through the same steps in another clone. Its sign-off had the
same setup miss (-0.798 ns after its ECO), 14 scan ports without a buffer,
three clock pins over 150 ps, and passed routing, DRC, LVS and rtl.
