==========================================
Run u: detailed routing and sign-off checks
==========================================

Run ``u`` is the free placement of the revised floorplan (``XPIC_REGIONS=0``,
flow of commit e326f6c, 8 threads), whose global route is in
``2026-12-25_route_q.rst``. Its global-route database was routed in detail
and finished to GDS by the flow's own steps, without an ECO.

Detailed route
==============

The router ran to its own end condition. It converged in seven iterations,
and one round of antenna repair (13 violations found, diodes inserted)
needed four more. The route took 30 minutes 30 seconds at 8 threads, with a
peak of 5.1 GB.

=================  ==========  ==========
Iteration          First       After
                   route       antennas
=================  ==========  ==========
0                  18,985      238
1                  3,414       11
2                  2,708       6
3                  30          0
4                  1
5                  1
6                  0
=================  ==========  ==========

The routed design has 4.32 m of wire, and the final report gives 1,894,966
um2 of cells and SRAMs, 63% of the core.

Sign-off checks
===============

``signoff run signoff/xpic_rls.toml --only`` with the layout, logic and timing
checks ran on run ``u``'s final database, GDS and synthesized netlist in a
scratch checkout at commit cd92f69 (4 jobs). The verdicts are listed below
against run ``j``, whose floorplan let nets cross bank A.

=============  ======================================  ======================================
Check          Run ``j``                               Run ``u``
=============  ======================================  ======================================
routing        750 violations, 183 supply shorts       pass
lvs            10 shorts                               pass
drc            94 errors                               pass (61 minutes)
antenna        pass                                    pass
rtl            3,127 registers unpaired                pass
slack          setup -1.40 ns, hold -0.44 ns           setup -0.674 ns (47 endpoints), hold
                                                       -0.013 ns typ and -0.073 ns fast
clocks         73 pins over 150 ps                     1 pin at 175 ps (typ)
electrical     SRAM pins, clock roots                  8 ``A_BM`` slews (0.98 ns against
                                                       0.60), 17 ``A_DOUT`` loads (up to
                                                       83 fF against 64), 13 scan ports
                                                       without a buffer
=============  ======================================  ======================================

Placement, macros, grid, parasitics, structure, crossings and equivalence
pass too. The deck's check of density was not run, and the SRAMs are black
boxes in DRC and LVS. The routing, DRC, LVS and rtl checks fail only on their
pending rows,
which name run ``j``'s misses. The slack and clock misses are the ECO's,
which this run did not have. The setup miss is
``u_vectoring/select0[1]_reg`` to ``u_vectoring/product0[31]_reg`` at slow.

Causes and fixes
================

The ``A_BM`` nets of a rotation cell drive the same mask pins of both banks,
whose pin edges face each other 506 um apart across the channel, from one
buffer. The ``A_DOUT``
pins of the history SRAMs load the read-enable multiplexer of their capture
register, which the global placer left away from the pin, since only
single-load flops were moved to the pins. From commit 04469d8 the
cell on each SRAM pin's net moves beside the pin (with the capture flop one
row behind its multiplexer), and each SRAM on a shared input net gets a
buffer beside its pins (24 buffers).

The scan ports take their loads when the chains are stitched, after port
buffering, so ``scan_in``, ``scan_mode`` and ``scan_out`` met logic directly.
From commit b7210c9 each gets a buffer at the port.

The slow clock pin is ``u_cell[1].u_cell/gain_value[39]_reg``, a register
south of bank A of cell 1 that the tree builder hung on a level-7 net whose
other loads lie north of the bank, so its wire detours around the bank. From
commit 862e665 the ECO gives each clock net with a register pin over 140 ps at
typical a buffer among those pins, and times the typical corner with the
slow and fast ones, where run ``u`` also missed hold.

Not checked
===========

The bench, coverage, mutants, gate-level simulation, power, IR drop and the
project checks were left out of this run, and the own checks were not run on
it.
