==================================================================
Run ab: make signoff of releases 1.0 and 1.1 from a clean checkout
==================================================================

Run ``ab`` is ``make signoff`` from a clean clone of commit 165125f, with an
empty build folder linked outside the checkout and the default thread count
(``FLOW_CORES`` 4), as the README tells a user to run it. It is the first
run that builds the release 1.1 ECO on its clean path. Run ``zr`` had built
it with a separate ``make eco-resend`` and kept it by its key.

1 Cause
=======

The same command at commit ea92fb9 built and signed off release 1.0, then
stopped in the release 1.1 ECO after 2 h 31 min::

    ERROR: RuntimeError: Unable to open file: .../results/ihp-sg13g2/xpic_rls/base_resend//6_final.def (errno=2) in Layout.read
    make[4]: *** [Makefile:681: do-gds-merged] Error 1
    make[2]: *** [eco/resend/resend.mk:103: eco-resend-run] Error 2

``eco-resend-run`` called ``do-6_report do-gds`` in one sub-make. The
``do-`` goals of ORFS skip their prerequisites, and under the ``-j 2`` of
``make signoff`` the sub-make ran both at once, so the GDS merge read the
final DEF before the report step had written it. The release 1.0 ECO made
the same call and escaped only because ``make signoff`` runs ``make eco``
before its parallel part.

2 Fix
=====

Commit 165125f changes only make files:

==========================================  ===========================================================
Recipe                                      Change
==========================================  ===========================================================
``eco-run``, ``eco-resend-run``             ``do-6_report`` and ``do-gds`` in sub-makes of their own
``eco-resend-cones``                        waits for the release 1.0 synthesis, whose netlist its
                                            proof reads (under ``make -j eco-resend`` it could start
                                            before that netlist existed)
``synth``, ``place``                        publish their results only when the content changed, by
                                            copy and rename, since ``signoff-resend`` passes the
                                            release 1.0 stages again while the other half reads them
``ref-checks``                              its parts in order (``.NOTPARALLEL``), because the bench on
                                            the sky130 netlist and the trace comparison write the same
                                            cell models in one work folder
==========================================  ===========================================================

3 Result
========

``make signoff`` ended with status 0 after 230 min (synthesis 09:32,
placement 09:45, release 1.0 ECO 11:27, release 1.1 ECO 12:06, both halves
done 13:21). The release 1.0 half ended ``SIGNOFF PASS xpic_rls: 31
passed; not applicable: frozen, levels, faults`` and the release 1.1 half
``SIGNOFF PASS xpic_rls_resend: 32 passed; not applicable: levels,
faults``. Every own check of both passed. The ``record`` check of each run
compared its figures with ``runs/signoff.csv`` and passed, so that file is
unchanged and the release runs of both configurations stand.

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1
=====================================  ====================  ====================
Setup slack, slow (both modes)         +0.050 ns             +0.055 ns
Hold slack, fast                       +0.030 ns             +0.030 ns
Skew, insertion with late derate       0.470 ns, 2.313 ns    0.469 ns, 2.313 ns
Power                                  85.36 mW              85.42 mW
Wire                                   4,463,603 um          4,473,915 um
ECO cells added, removed; nets         (release 1.0 ECO)     102, 9; 213
Scan flops, mismatches                 7,875, 0              7,881, 0
sky130 traces                          25,998 cycles equal   25,998 cycles equal
Pin order                              325 pins              equal to release 1.0
=====================================  ====================  ====================

These are the figures of runs ``z`` and ``zr``. The final netlists of both
releases are identical to theirs byte for byte. The synthesized netlists
differ only in the source paths that Yosys writes into attributes, and the
GDS files in their time stamps. Run ``z`` was made at 8 threads and run
``ab`` at 4.

4 Not checked
=============

The release runs (``--release``) were not repeated, since ``runs/signoff.csv``
did not change. ``make -j`` at a count above 2 was not run.
