=============================================================
Run ga: release 1.4 sources at 8.0 ns on the release 1.3 flow
=============================================================

Run ``ga`` places and builds the clock tree of the release 1.4 sources at
a ``clk_core`` period of 8.0 ns with the release 1.3 flow, in the ORFS
variant ``fast`` (``fast/config.mk``), to find the paths that the 125 MHz
grade must fix. The sources are those of ``make fast-sources`` with the
patches of releases 1.1 to 1.4 only (9 patches). The erratum patch was
added to ``fast/`` after this copy was made and is not in it. The settings
are release 1.3's, with ``XPIC_CORE_PERIOD`` at 8.0 (the functional
constraints' period, crossing bound and core reset bound) and ABC's delay
target at 8000 ps. ``make fast-cts`` ran at 8 threads in 14 min 39 s, and
``make fast-paths`` (``fast/report_paths.tcl``) wrote the reports. Every
figure below is at the slow corner in ``func`` mode, with the scan flops
and clock gates of the netlist, 5% derates and 0.25 ns of setup
uncertainty, on placement parasitics. The excerpts are in
``runs/excerpts/fast_paths_ga.txt``.

1 Size
======

The synthesis at 8.0 ns holds 1,046,105 um2 of standard cells before the
spare groups (1,548,266 um2 with the SRAMs), against 1,047,262 um2 for
release 1.3 at 8.51 ns. The floorplan with the 48 spare groups reads a
starting utilization of 52.23%, inside the window of 52 +- 0.5%. The
placed design checks pass as for release 1.3, and the rotation cells are
89.01% and 88.73% inside their regions (free placement, as before).

2 Setup endpoints by unit
=========================

The endpoints of each unit with less than 0.5 ns of setup slack are
counted below, after placement (ideal clocks) and after the clock tree and
its repair (propagated clocks). Units without such an endpoint are left
out.

=============  ==========  ===========  ============  ========  ===========  ============
Unit           Placed < 0  Placed 0 to  Placed 0.25   Tree < 0  Tree 0 to    Tree 0.25
                           0.25         to 0.5                  0.25         to 0.5
=============  ==========  ===========  ============  ========  ===========  ============
u_cell[0]      0           23           318           9         305          61
u_cell[1]      0           310          49            10        293          81
u_vectoring    0           26           43            0         50           44
u_filter       0           1            22            0         13           42
u_history      0           0            78            0         49           47
u_tapload      0           0            3             0         3            3
=============  ==========  ===========  ============  ========  ===========  ============

Placement meets 8.0 ns with ideal clocks (worst slack +0.01 ns after the
flow's repair). The tree costs 0.14 ns (worst slack -0.13 ns, 19 endpoints
below zero), and all 19 are product registers of the rotation cells.

3 Worst paths
=============

The worst path of each unit after the tree is given below with the clock
arrival at its launch register (late, with the 1.05 derate) and at its
capture register (early, with the 0.95 derate), as the setup check takes
them. Data is the delay from the launch register's clock pin to the
capture register's input.

=============  ======  ======  =======  =====  ===========================================================
Unit           Slack   Launch  Capture  Data   Path
=============  ======  ======  =======  =====  ===========================================================
u_cell[1]      -0.127  2.677   2.373    7.270  ``operand_y2[3]_reg`` to ``multiply2[37]_reg``
u_cell[0]      -0.091  2.554   2.125    7.143  ``operand_y3[12]_reg`` to ``multiply3[39]_reg``
u_cell[0]      -0.026  2.596   2.377    7.129  ``s7_row[0]_reg`` to ``g_gain[1].value[24]_reg``
u_vectoring    0.004   2.588   2.328    7.345  ``operand_b0[13]_reg`` to ``product0[39]_reg``
u_filter       0.014   2.641   2.356    7.275  ``factor_b_im[12]_reg`` to ``partial_ii_high[28]_reg``
u_history      0.089   2.699   2.261    6.956  SRAM 0 ``A_DOUT[45]`` to ``rdata[45]_reg``
u_tapload      0.200   6.420   2.320    3.098  ``tap_ready`` to ``fetch_beat[4]_reg``
=============  ======  ======  =======  =====  ===========================================================

In every unit the capture arrival is 0.22 to 0.44 ns below the launch
arrival. Most of that is the derate on the unshared part of the two clock
paths. The free-running registers hang on their own tree, which parts from
the tree of the clock gates right after the clock entry, so the common
path credits only about 0.05 ns. On ``operand_y2[3]_reg`` to
``multiply2[37]_reg`` in cell 1 both registers arrive at 2.55 and 2.50 ns
without derates, and the derates cost 0.25 ns. On ``operand_y3[12]_reg``
to ``multiply3[39]_reg`` in cell 0 the capture register is also 0.19 ns
early without derates. The operand registers of the multipliers sit behind
their clock gates (for example ``u_cell[0].u_cell/u_operand_gate``), four
tree levels below the gate, and reach 2.43 to 2.55 ns without derates, so
they are among the latest sinks, and the latest sink allowed is 2.7 ns with
the late derate. The multiplier paths themselves take 7.1 to 7.3 ns.

4 SRAM read paths
=================

The worst path from each SRAM's outputs is given below.

=================================  ======  =============================================
SRAM                               Slack   Path
=================================  ======  =============================================
``u_history/u_ram0`` (512x64)      0.089   ``A_DOUT[45]`` to ``u_ram0/rdata[45]_reg``
``u_history/u_ram1`` (512x64)      0.139   ``A_DOUT[40]`` to ``u_ram1/rdata[40]_reg``
``u_cell[0]`` bank B (64x64)       1.274   ``A_DOUT[16]`` to ``u_bank_b/rdata[16]_reg``
``u_cell[1]`` bank A (64x64)       1.297   ``A_DOUT[55]`` to ``u_bank_a/rdata[55]_reg``
``u_cell[0]`` bank A (64x64)       1.381   ``A_DOUT[16]`` to ``u_bank_a/rdata[16]_reg``
``u_cell[1]`` bank B (64x64)       1.663   ``A_DOUT[14]`` to ``u_bank_b/rdata[14]_reg``
=================================  ======  =============================================

The 512x64 takes 6.795 ns from clock to output with the late derate, so
0.955 ns of the period is left for the capture multiplexer, the
uncertainty and the flop's setup (0.321 ns). Its clock arrives at 2.699 ns
(late) and its capture flops' at 2.261 ns (early). The
64x64 banks keep more than 1.2 ns.

5 What follows
==============

Placement meets 8.0 ns, and the tree takes 0.14 ns of it, mostly as the
derate on clock paths that share little. A later clock for the capture
registers has at most 0.08 ns of room below the 2.7 ns insertion limit, so
clock latencies can recover little of it. A trial script that delays the
clocks of registers short of 0.15 ns by buffer stages, kept within 2.65 ns
with the late derate, found 643 such endpoints on this database and could
move 7 clock pins, and is not used. The changes are argued from
these paths in order of cost: the flow's own repair kept on the paths that
sign-off times (the scan enable's path into the ``clk_apb`` flops under the
crossing bound, which only the flow times, was the worst path of the
global route's repair at -0.231 ns in a later trial on this placement),
synthesis effort
on the multipliers of the rotation cells and the vectoring unit, and the
ECO margins of release 1.3.

The global route of this placement was started once to judge the flow at
8.0 ns. It read -0.971 ns before its repair (1,216 endpoints), against
-0.891 ns for release 1.3 at 8.51 ns (run sa), and its repair stood at
-0.231 ns on the scan enable's path into ``u_apb_regs/cfg_enable_reg/SCE``
when it was stopped. Not run here: detailed routing, the ECO, the hold
corners and any pipeline change.
