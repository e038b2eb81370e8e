===============================================
Run lb: release 1.5 layout with the rules patch
===============================================

1 Run
=====

``make fast-layout-serial`` at commit 68424a7, in a clean clone with an
empty build folder and an empty HOME, at 8 threads. The sources are those
of run gb with ``fast/rtl_rules.patch`` (decimation rule, configuration
crossing after a core reset, acknowledge one cycle after the capture).
Status 0 after 189 min 50 s (10:14 to 13:24), beside unit and bench runs of
other checks on the same machine. The mend list was empty.

2 Timing by stage
=================

Setup at the slow corner in func mode, with extracted parasitics from the
routed stages on, as the ECO steps print it (``eco_before_func.txt`` and
``eco_after_func.txt`` of each variant). The placement and tree figures are
from ``make fast-paths``. Run gb's figures are given for comparison.

==========================  ===================  ===================
Stage                       Run lb               Run gb
==========================  ===================  ===================
placement (ideal clocks)    +0.02 ns             +0.01 ns (run ga)
clock tree                  -0.23 ns             -0.13 ns (run ga)
global route after repair   -0.27 ns (flow)      -0.177 ns
routed, extracted           -0.800 ns, 189       -0.659 ns
clock balance               -0.714 ns, 188
ECO                         -0.303 ns, 152       +0.004 ns
power recovery              -0.323 ns, 158       +0.040 ns
timing fix                  -0.355 ns, 151       +0.056 ns
==========================  ===================  ===================

Hold after the timing fix is +0.186 ns at slow, +0.122 ns at typical and
+0.030 ns at fast. At the tree, the endpoints below zero are 4 in rotation
cell 0, 26 in rotation cell 1 and 1 in the vectoring unit (run ga: 19, all
in the rotation cells' multipliers).

3 Diagnosis and what is open
============================

The change adds two flops and a few gates to the crossing and history
units, yet the placement of the rotation cells moved and the tree started
0.10 ns worse than run ga, with rotation cell 1 carrying most endpoints
below zero. The routed database then started 0.14 ns worse than run gb's,
and the ECO and the timing fix did not recover it: the timing fix pass,
with its 0.20 ns margin, ended 0.03 ns worse than the power recovery. The
layout is not signed off, and no sign-off, own check or output comparison
was run on it. The worst paths by endpoint after the fix were not read.
