==========================================================
Run lpb: release 1.2 with the tree balanced after routing
==========================================================

Run ``lpb`` takes run ``lpa``'s routed release 1.2 design (the release 1.0
stages on the release 1.2 sources with ``lp/config.mk``, 4 threads) through
the steps that run ``lpa`` lacked, in the same build folder: the clock
balance on the routed tree (``lp/clock_balance.tcl``), the release 1.0 ECO
without its clock pin moves and slew repair, and the step after the ECO
(``lp/eco_power.tcl``). The stages up to routing were kept, because none of
their inputs had changed. ``make lp-final`` ran at commit 5826f01, then
``make lp-handoff``, ``make lp-handoff-commit``, ``make lp-signoff-run
SIGNOFF_ARGS=--record`` and ``make lp-own-checks`` at commit 719c2be, whose
flow files are those of 5826f01.

1 Clock balance
===============

Run ``lpa``'s routed tree spread its register clock pins from 1.951 to
2.789 ns at slow without derates. The placement estimate that sized it had
read them 0.24 ns late on average, with a spread of 0.10 ns, and the latest
sinks, in the vectoring unit, sat below small buffers on routed wires round
the SRAMs. The balance resized buffers on the extracted wires, first for
slew at 0.18 ns and then for arrival, and routed their nets again::

    Clock balance: sinks 1.951 to 2.789 ns (skew 0.838) before, 1.951 to 2.522 ns after 9 buffers were sized up for slew
    Clock balance: sinks 1.992 to 2.466 ns (skew 0.474) after 6 steps, 15 buffers resized, 0 sinks left outside 1.98 to 2.48 ns
    Clock balance:   sg13g2_buf_8 > sg13g2_buf_16           11
    Clock balance:   sg13g2_buf_4 > sg13g2_buf_16            2
    Clock balance:   sg13g2_buf_8 > sg13g2_buf_4             2
    Clock balance: 7 resized cells moved by legalization
    Clock balance nets: 21 rerouted, 21 wires destroyed

On the stage's own extraction after routing, the sinks spread from 1.993 to
2.467 ns. The stage took 19 min.

2 ECO
=====

The first ECO on the balanced tree stopped in ``repair_design`` with
RSZ-0074, on a net whose global route reached 1 of its 8 pins after the
setup repair had resized cells. Release 1.2 now turns the ECO's slew repair
off and repairs slew and capacitance after the ECO, on extracted wires, and
turns the clock pin moves off, since the tree is balanced before
(``XPIC_ECO_REPAIR_DESIGN`` and ``XPIC_ECO_CLOCK_MOVES`` in ``lp/config.mk``,
both on by default). The ECO then inserted 237 cells and resized 12, and on
its extraction setup was +0.014 ns at slow and hold -0.009 ns at fast, on a
scan path into ``u_cell[0].u_cell/s4_entry_im[1]_reg/SCD``.

3 Step after the ECO
====================

The step ran on the ECO's extraction at slow, typical and fast::

    ECO power: 0 buffers without loads removed
    ECO power: slew and capacitance violations 315 and 3 before, 27 and 0 after 73 cells were sized up, 12 drivers without a larger drive
    ECO power: 1 delay cells at hold endpoints {u_cell[0].u_cell/s4_entry_im[1]_reg/SCD}
    ECO power round 1: 2063 cells tried, 900 kept, 1163 put back (904 over the slew ceiling), 1 timing passes, 58 s
    ECO power round 6: 52 cells tried, 1 kept, 51 put back (0 over the slew ceiling), 1 timing passes, 84 s
    ECO power: 1092 cells resized
    ECO power nets: 2345 rerouted, 2043 wires destroyed

The violations counted above are against the flow SDC's 1.0 ns slew limit
as well as Liberty's. The 27 left, between 1.0 and 1.1 ns, are on 12
drivers without a larger drive of the same function, and sign-off's
``electrical`` check, which reads the Liberty limits, passed.
``repair_timing -hold`` added 8 buffers on the launch net of the scan path
and left it at -0.013 ns (RSZ-0064), and a delay cell at its ``SCD`` pin
mended it. The step took 36 min. Its timing on its own extraction::

    mode   corner check      worst      total endpoints
    func   slow   setup      0.014      0.000         0     (before)
    func   fast   hold      -0.009     -0.009         1     (before)
    func   slow   setup      0.113      0.000         0     (after)
    func   typ    hold       0.084      0.000         0     (after)
    func   fast   hold       0.048      0.000         0     (after)

4 Sign-off
==========

``make lp-signoff-run SIGNOFF_ARGS=--record`` ended ``SIGNOFF PASS
xpic_rls_lp: 30 passed; not applicable: frozen, levels, faults, record`` in
44 min, with the 15 figures of release 1.2 written to ``runs/signoff.csv``.
A first run, started beside ``make lp-own-checks``, failed ``rebuilt``
because the own checks' ``views`` step was rewriting
``build/handoff_lp/`` at that moment. Its other 29 checks passed on the
same database, and the run above was made alone. Every own check passed
(``runs/excerpts/lp_own_checks_lpb.txt``).

The figures of release 1.2 against release 1.1 are listed below.

=========================  ==================  ====================  ==================
Figure                     Release 1.1 (zr)    Run lpa               Release 1.2 (lpb)
=========================  ==================  ====================  ==================
Power                      85.42 mW            60.98 mW              60.91 mW
Clock group                32.41 mW            11.93 mW              12.09 mW
Sequential group           29.00 mW            25.28 mW              25.28 mW
Combinational group        15.72 mW            15.48 mW              15.26 mW
SRAMs                      8.29 mW             8.29 mW               8.29 mW
Setup, slow, func          +0.055 ns           +0.055 ns             +0.113 ns
Hold, fast, func / shift   +0.030 ns           +0.042 ns             +0.048 / +0.048 ns
Skew, slow                 0.469 ns            0.888 ns (sign-off)   0.478 ns
Insertion, slow, derated   2.313 ns            not measured          2.601 ns
Clock pin slew             123 ps              not recorded          130 ps
Static IR drop             0.096%              not recorded          0.083%
Wire                       4,473,915 um        4,393,904 um          4,394,724 um
Electrical                 pass                fail (A_MEN)          pass
=========================  ==================  ====================  ==================

Power fell by 24.51 mW, 28.7% below release 1.1, against the goal of at
most 68.3 mW. Against run ``lpa``, the balance cost 0.16 mW in the clock
group (13 buffers sized up), and the step after the ECO saved 0.22 mW in
the combinational group. The clock network by role and subtree is in
``runs/excerpts/lp_power_breakdown_lpb.txt`` (``make power-breakdown``):
the 696 free leaves take 5.85 mW and the 267 free upper buffers 5.16 mW,
against 18.50 and 9.75 mW in release 1.1, and no load cell is left. The
sign-off's ``clock_skew_ns`` reads 0.478 ns, the own check's figure.
Coverage is 100% of lines and 99.7% of branches, and the mutant draw
catches 90% of all and 80% of control mutants, with survivors 4, 23 and 32
as listed in ``runs/2026-12-26_lp_registers.rst``.

``signoff run signoff/xpic_rls_lp.toml --release`` then ran at commit
719c2be, with the recorded ``runs/signoff.csv``, and ended ``SIGNOFF PASS
xpic_rls_lp: 32 passed; not applicable: frozen, levels`` in 27 min, with
``faults`` 13 of 13 and ``record`` 17 of 17
(``runs/excerpts/lp_release_lpb.txt``).

The layout and clock pictures are ``runs/lp_final.png`` and
``runs/lp_final_clocks.png`` (``make lp-final-image``).

5 Not done
==========

``make signoff`` of all three releases has not run on these files. The
release 1.0 ECO script gained two settings in this run (both on by
default), so its key changed, and the next ``make signoff`` runs the
release 1.0 ECO again. That they rebuild unchanged has not been
shown. The per-change gains above come from three sign-off runs, not from
a run for each change. The clock picture also shows the clock pins of the
registers, which the viewer draws with the clock nets.

Run ``ac`` (``runs/2026-12-26_signoff_ac.rst``) later ran ``make signoff``
of all three releases at commit 7c9f72d: the release 1.0 ECO ran again and
rebuilt run ``z``'s final netlist, and all three configurations ended
SIGNOFF PASS with this run's figures.
