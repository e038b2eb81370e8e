==========================================
ECO trial on run j's routed database
==========================================

The ECO stage (``flow/scripts/eco.tcl``, ``make eco``) was tried on a copy of
run ``j``'s ``6_final.odb`` and ``6_final.sdc`` (flow of commit b77a45c, RTL of
commit 93c2673), run as variant ``j_eco`` with 4 threads. It repairs setup at
slow and hold at slow and fast on parasitics extracted from the routed wires,
then legalizes the new and resized cells with every other cell locked, routes
the touched nets incrementally, fills and writes ``6_1_fill.odb``. The ORFS
final report and GDS steps then run on that variant. Slack below comes from
``flow/scripts/eco_timing.tcl`` in ``func``, with the kit's extraction rules
and a capacitance scale of 1.12 at slow and 0.88 at fast, as sign-off extracts.
The SRAMs are timed by their Liberty views, so slack at their pins is an
estimate.

The steps were run one at a time with the commands of the ``eco`` recipe
(``make -n -o finish eco FLOW_VARIANT=j`` prints them), because the first
``make -o finish eco FLOW_VARIANT=j`` stopped in setup repair (below). The ECO
session's script was edited while the session ran, and after writing
``6_1_fill.odb`` it ended on a Tcl error from the changed file. The edits were
the hold list's launch column and count, described below.

Extraction and names
====================

The first timing session left 1,292 drivers unannotated. The tree builder
escapes the slashes in the names of the buffers and nets that it makes under a
kept module (``clkbuf_3_2__f_u_filter\/weight_clock\[22\]``), while synthesized
cells carry plain slashes, and a SPEF file can be read back with one form only.
``parasitics.tcl`` now makes every name plain before extraction and in the ECO
session, as sign-off does when it exports the layout. The remaining 654
unannotated drivers have no routed load (``apb_wdata[31:15]`` and unread SRAM
outputs). With the names made plain, the ECO's timing of run ``j`` matches
sign-off's figures for run ``j``:

.. code-block:: text

   mode   corner check      worst      total endpoints
   func   slow   setup     -1.400    -37.279       127
   func   slow   hold      -0.443    -20.060       116
   func   fast   setup      2.891      0.000         0
   func   fast   hold      -0.156     -9.082       127

Repair
======

Setup repair on the routed database stopped at its first buffering move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_cell\[0\].u_cell/_16886_/X' and net 'u_cell\[0\].u_cell/_09547_' ...
   found route to 1 pins, expected 4

With rebuffering skipped, buffer removal crashed in the same trees
(``Resizer::stitchTrees`` under ``UnbufferMove``). Setup is therefore repaired
by sizing, pin swaps and cloning only. It resized 254 cells and swapped pins on
478, and the resizer's own estimate went from -1.400 ns and 127 endpoints to
-1.088 ns and 31. The worst path (``operand_y2`` to ``multiply2`` in cell 0)
turns on the late operand clock of cell 0, which sizing cannot mend.

Every hold miss at slow has its capture clock on the operand-gate subtree of
cell 0, 2.40 to 3.25 ns against a mean of 1.788 ns, so all 117 endpoints at
slow were listed and skipped. At fast the same registers arrive at most
0.578 ns after the mean of 0.811 ns, but an endpoint skipped at either corner
is left alone at both. The list is published as ``eco_hold_clocks.txt``, and
its first lines are::

   corner    slack   launch  capture     mean action  endpoint
   slow     -0.443    2.135    3.158    1.788 skip    u_cell[0].u_cell/operand_x1[7]_reg/D
   slow     -0.436    1.862    3.100    1.788 skip    u_cell[0].u_cell/operand_y0[7]_reg/SCD
   fast     -0.156    0.988    1.331    0.811 repair  u_cell[0].u_cell/operand_x1[7]_reg/D

Hold repair then found 57 endpoints below the flow's hold margin of 0.03 ns
and inserted 76 hold buffers::

   [INFO RSZ-0046] Found 57 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 76 hold buffers.
   ECO cells: 76 inserted, 233 resized, 0 removed

In the trial session the launch column read 0.000 throughout, because it was
taken from the path's source latency, and the count of endpoints to repair
(127) still held the skipped ones. Both were corrected in the script and the
list above was made again from the same database and SPEF files, in a session
that runs the script's hold section alone. It gives the same 117 skipped
endpoints and 20 others to repair, so no decision of the trial changed.

Routing
=======

Detailed placement moved 309 cells by at most 29.5 um. Of 1,545 touched nets,
none still had its wires when the loop reached them, because the global router
had already removed the wires of the nets that the repair changed. Pin access
took 6 minutes 47 seconds, and the detailed router's violations fell over its
capped nine iterations, since it also worked on the violations left over bank A:

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Iteration  0       1       2       3       4       5       6       7       8
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
j_eco      2,231   1,068   1,017   755     755     742     726     704     637
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The router's report holds 479 shorts, 152 metal spacing, 4 cut shorts, 1 cut
spacing and 1 non-sufficient metal overlap. check_antennas found none, so no
antenna round followed.

Results
=======

The table compares run ``j`` with the ECO's output.

==============================  ====================  ====================
Figure                          Run j                 j_eco
==============================  ====================  ====================
Setup, slow (WNS / TNS)         -1.400 / -37.28 ns    -1.034 / -20.72 ns
Setup endpoints missed, slow    127                   82
Hold, slow (worst / endpoints)  -0.443 ns / 116       -0.361 ns / 82
Hold, fast (worst / endpoints)  -0.156 ns / 127       -0.128 ns / 91
Setup, fast                     +2.891 ns             +2.906 ns
Hold buffers inserted                                 76
Cells resized                                         233
Router violations               2,380 (last round)    637 (iteration 8)
Sign-off routing violations     750                   640
Sign-off supply shorts          183                   168
Open signal nets                0                     2 (clock trunk)
==============================  ====================  ====================

The hold misses left at slow are the skipped endpoints of the operand-gate
subtree, whose fix is the clock tree's. At 4 threads the ECO session took
28 minutes 17 seconds (6 minutes 47 seconds pin access, 16 minutes 55 seconds
detailed routing), the timing before and after about 4 minutes each, and the
final report and GDS 5 minutes 6 seconds.

Open
====

Two clock trunk nets are open after the ECO's detailed route, although neither
had a cell moved and neither has a marker in the router's report. Sign-off's
own checks on the ECO's database
(``signoff run signoff/xpic_rls.toml --only routing,parasitics -j 4``, 9
minutes) name them::

   fail opens: 2 of 86527 signal nets open: clk_trunk_1_clock (clk_root/A on
   Metal1 at 1083.650 599.335 um does not reach clk_trunk_1/X), clk_east_clock
   (clk_tap_band_east/A on Metal1 at 1787.810 632.945 um does not reach
   clk_east/X)
   fail slow_1p08V_125C: 2 of 86478 loaded nets have no or partial parasitics

The same check counts 640 routing violations (750 on run ``j``) and 168 supply
shorts (183), all over bank A. ``make eco`` stops at its timing after the ECO,
whose annotation check fails on the same two nets, so nothing is published
from this database. The after-ECO figures above were taken with that check
made to report instead of stop, so slack behind the two trunk nets is an
estimate. The next step is to find why the router rips up the trunk nets,
and to reroute their pins, or hold their wires, before the database is
written.

The ORFS final report of the variant reads its SPEF with the slash divider and
so does not find the cells whose names were made plain. Its timing is not
used here. The shift mode was not timed after the ECO.
