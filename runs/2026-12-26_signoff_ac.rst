===========================================================
Run ac: one make signoff of releases 1.0, 1.1 and 1.2
===========================================================

Run ``ac`` is ``make signoff`` at commit 7c9f72d, with the default thread
count (``FLOW_CORES`` 4), in a clean clone whose linked build folder held
the stages of runs ``ab`` (releases 1.0 and 1.1) and ``lpb`` (release 1.2).
The ORFS stages are kept when their results are newer than their inputs,
and the project's own stages (both ECOs, the release 1.2 clock balance and
the step after the ECO) when their inputs hash as they did for the
published result. The run shows what the last changes to shared files do
to the older releases, and signs off all three releases in one command.

1 What ran again, and why
=========================

==============================  ===================  =========================================================
Stage                           Run ac               Reason
==============================  ===================  =========================================================
Release 1.0, synthesis to GDS   kept (run ab)        no source or ORFS input changed in content; see section 2
                                                     for the tree scripts
Release 1.0 ECO                 ran again (43 min)   ``flow/scripts/eco.tcl`` gained XPIC_ECO_CLOCK_MOVES and
                                                     XPIC_ECO_REPAIR_DESIGN, both on by default, so its key
                                                     changed
Release 1.1 ECO                 kept (run ab)        its key hashes the release 1.0 ECO's database, which came
                                                     out identical byte for byte
Release 1.2, synthesis to GDS   kept (run lpa)       no input of these stages changed since commit 08b6de4:
                                                     ``lp/config.mk`` gained only settings that the clock
                                                     balance, the ECO and the step after it read
Release 1.2 clock balance, ECO  kept (run lpb)       keys unchanged
and step after the ECO
Hand-off, sign-off and own      ran, all three       a sign-off run has no key
checks
==============================  ===================  =========================================================

The run started at 20:42. The release 1.0 ECO ended at 21:26, the sign-off
runs of releases 1.0 and 1.1 and their own checks ended at 22:36, and the
release 1.2 hand-off, sign-off and own checks followed from 22:36 to
23:47; release 1.2's DRC took 40 min of its sign-off. ``make signoff``
ended with status 0 after 185 min, with no make error in its log.

2 Shared files checked against the older releases
=================================================

* **Release 1.0 ECO.** The ECO at commit 7c9f72d read the same setup and
  hold before its repair as in run ``z`` (-0.348 ns at slow over 56
  endpoints, -0.052 ns at fast over 12), and its report after repair reads
  setup +0.050 ns at slow and hold +0.030 ns at fast. Its ``final.v`` is
  identical byte for byte to run ``z``'s, and its ``final.odb`` hashed as
  run ``ab``'s did, so the release 1.1 ECO's key was unchanged.
* **Release 1.0 clock tree.** ``flow/scripts/clock_tree.tcl`` and
  ``flow/scripts/cts_repair.tcl`` gained the release 1.2 settings after run
  ``ab`` had built its tree, and ORFS does not make its stages depend on
  hook scripts. The tree step (``do-4_1_cts``) was therefore run again
  beside run ``ac``, on a copy of run ``ab``'s placed database with the
  scripts of commit 7c9f72d and 4 threads. It took 2 min 39 s and wrote a
  ``4_1_cts.odb`` whose SHA-256 (ce1ad63b...) equals run ``ab``'s.

3 Result
========

==============================  ======================  ======================  ======================
Figure                          Release 1.0             Release 1.1             Release 1.2
==============================  ======================  ======================  ======================
Verdict                         SIGNOFF PASS, 31        SIGNOFF PASS, 32        SIGNOFF PASS, 31
                                passed                  passed                  passed
Not applicable                  frozen, levels, faults  levels, faults          frozen, levels, faults
``record``, ``rebuilt``         pass (16/16, 6/6)       pass (17/17, 7/7)       pass (17/17, 7/7)
Setup slack, slow               +0.050 ns               +0.055 ns               +0.113 ns
Hold slack, fast                +0.030 ns               +0.030 ns               +0.048 ns
Power, typical                  85.361 mW               85.415 mW               60.915 mW
Wire                            4.4636 m                4.4739 m                4.3947 m
Synthesized cells               68,018                  68,130                  66,571
Own checks                      all pass                all pass                all pass
Skew, slow (own check)          0.470 ns                0.469 ns                0.478 ns
Scan flops, mismatches          7,875, 0                7,881, 0                7,881, 0
sky130 traces                   25,998 cycles equal     25,998 cycles equal     25,998 cycles equal
Output traces against 1.1       (not applicable)        (not applicable)        equal in 13 runs
==============================  ======================  ======================  ======================

Every figure equals that of run ``z``, ``zr`` or ``lpb`` respectively, and
``record`` compared each configuration's figures with ``runs/signoff.csv``
and passed, so that file is unchanged. Short excerpts are in
``runs/excerpts/signoff_ac.txt``.

4 Not checked
=============

``make signoff`` from an empty build folder at commit 7c9f72d has not run:
at 4 threads it would take an estimated 6.5 hours (run ``ab``'s 230 min for
releases 1.0 and 1.1, plus the release 1.2 stages of runs ``lpa`` and
``lpb``, about 3 hours, which wait for the release 1.0 ECO). The release
1.0 and 1.1 stages were built from empty by run ``ab``, and the release 1.2
stages through routing by run ``lpa``, on inputs equal in content to this
commit's. The release runs (``--release``) were not repeated, since
``runs/signoff.csv`` did not change.
