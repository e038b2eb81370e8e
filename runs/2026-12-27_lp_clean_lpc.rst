=====================================================
Run lpc: release 1.2 built from an empty build folder
=====================================================

Run ``lpc`` is ``make signoff-lp`` at commit e5986ec in a clean clone of
main, with an empty linked build folder and the default thread count
(``FLOW_CORES`` 4). Release 1.2 had been built only in build folders that
held earlier stages (runs ``lpa``, ``lpb`` and ``ac``), so this run shows
that its layout and sign-off follow from committed files alone. The machine
ran the release 1.3 layout beside it for most of the time.

1 Time
======

The run started at 00:37. Synthesis ended at 00:37, placement at 00:49, and
the published layout (routing, clock balance, ECO and power recovery) at
03:39. The hand-off views and the sign-off run followed, and the sign-off
ended at 04:41, 57 min of it in DRC. The layout took 3 h 2 min at 4
threads.

2 Result
========

``signoff run signoff/xpic_rls_lp.toml`` ended ``SIGNOFF PASS
xpic_rls_lp: 31 passed; not applicable: frozen, levels, faults``, with
``record`` passing 17 of 17, so every recorded figure of run ``lpb`` came
out again.

The published files were compared with those of run ``lpb``.

===============  ===========================================================
File             Run lpc against run lpb
===============  ===========================================================
``final.v``      identical, byte for byte (SHA-256 e70d66ec...)
``final.odb``    identical, byte for byte (SHA-256 5455927b...)
``final.gds``    same cells and geometry (KLayout ``LayoutDiff``); the files
                 differ in their time stamps
``synth.v``      identical except for the ``src`` attributes, which name the
                 build folder
===============  ===========================================================

The sign-off figures are run ``lpb``'s.

=========================  ===================
Figure                     Run lpc
=========================  ===================
Setup, slow, func          +0.113 ns
Hold, fast, func           +0.048 ns
Power                      60.915 mW
Clock skew (sign-off)      0.478 ns
IR drop                    0.083% (1.00 mV)
Synthesized cells          66,571
=========================  ===================

3 Own checks
============

``make lp-own-checks`` ran within ``make signoff-lp``, and all 13 passed:
views, pin order (325 pins, equal to release 1.0's), clock tree (insertion
1.999 to 2.477 ns at slow, 2.601 ns with the late derate, skew 0.478 ns),
outline, TopMetal2, vectoring cycles, scan shift (7,881 flops), wrappers,
four-state reset, the sky130 reference bench and traces, the memory and
clock-gate table, and the output traces against the release 1.1
synthesis. ``make signoff-lp`` ended with status 0 after 288 min, at
05:25.

No difference from run ``lpb`` was found, so there was no fault to fix.
