=====================================================================
Runs sc and ad: make signoff from empty, and make signoff-releases
=====================================================================

Run ``sc`` is ``make signoff SIGNOFF_ARGS=--record`` at commit 7794607, in
a clean clone with an empty linked build folder and an empty home folder,
at the default thread counts (``SPARE_CORES`` 8, ``FREEZE_CORES`` 4). Run
``ad`` is ``make signoff-releases`` at the same commit in the project's
working build folder, at 4 threads, started 18 s after run ``sc`` under
``nice -n 19`` on the same 15-core machine. No other run used the machine
from 14:02 to 18:35. Commit 7794607 differs from commit 8962761, which
holds the serial sub-make fix, only in documents, run records and
pictures. Excerpts of both logs: ``runs/excerpts/signoff_sc.txt`` and
``runs/excerpts/signoff_releases_ad.txt``.

1 Run sc: releases 1.3 and 1.4 from an empty build folder
=========================================================

``make signoff`` ended with status 0 after 272 min 35 s (14:02:17 to
18:34:51), against the aim of about 5 hours. Its first part ran the release
1.3 layout in a serial sub-make beside the release 1.1 and 1.4 syntheses,
and passed the floorplan step where run ``sb`` had stopped:

=============================  ==============
Release 1.3 stage              Result written
=============================  ==============
Synthesis                      14:03
Floorplan with spare groups    14:04
Placement                      14:16
Clock tree                     14:23
Global routing                 14:33
Detailed routing and fill      14:53
Clock balance                  15:11
ECO                            15:22
Step after the ECO             15:53
Timing fix                     16:08
Mend, published                16:19 (final.odb 16:24)
=============================  ==============

The release 1.3 layout took 144 min. Its second part then ran the release
1.3 sign-off steps and the release 1.4 branch side by side:

- Release 1.3: ``signoff run signoff/xpic_rls_spare.toml --record`` ended
  ``SIGNOFF PASS xpic_rls_spare: 30 passed`` at 17:12 (``rebuilt`` 7 of 7
  against the committed ``views/spare/``; DRC 2,607 s, LVS 693 s). Its
  ``make spare-own-checks`` passed all 14 checks at 17:55: 48 complete
  spare groups, insertion 1.997 to 2.479 ns (2.603 ns with the late
  derate) and skew 0.483 ns at slow, scan shift through 7,881 flops, the
  sky130 reference bench and traces, the memory map with 72 gates and the
  tie-cell field, and the output traces equal to the release 1.1 synthesis
  in 13 runs.
- Release 1.4: the ECO in metal only ran from 16:26 to 17:16. The views
  followed, and ``signoff run signoff/xpic_rls_freeze.toml --record``
  ended ``SIGNOFF PASS xpic_rls_freeze: 31 passed`` at 18:03 (``rebuilt``
  7 of 7 against ``views/freeze/``, ``frozen`` 6 of 6, DRC 2,539 s). Its
  ``make freeze-own-checks`` passed all 14 checks at 18:35: the 2 new
  ``clk_core`` sinks at 2.170 and 2.321 ns at slow, scan shift through
  7,885 flops, 48 complete groups, all 12 runs of the release 1.4 bench on
  the sky130 netlist, and the output traces.

The figures written by both ``--record`` runs equal those that runs ``sa``
and ``fb`` recorded: ``runs/signoff.csv`` in the clone was unchanged at the
end (``git status`` clean). Setup +0.167 ns at slow and hold +0.055 ns at
fast in both releases; 60.495 mW for release 1.3 and 60.514 mW for release
1.4, against the goal of 68.3 mW.

The published ``final.odb``, ``final.v`` and ``final.sdc`` of both releases
are identical byte for byte to those of runs ``sa`` and ``fb`` in the
working build folder.

2 Run ad: releases 1.0, 1.1 and 1.2
===================================

``make signoff-releases`` ended with status 0 after 250 min 44 s (14:02:35
to 18:13:19), at ``nice -n 19`` beside run ``sc``. It is not a run from an
empty build folder. The working build folder held the stages of the run
that the session before had stopped at 13:45 with the same stage inputs:
the release 1.0 layout and ECO rebuilt from synthesis (ECO published
12:57), and the release 1.2 stages from synthesis to global routing (12:58
to 13:34). Run ``ad`` kept those by their keys and time stamps and ran the
rest:

- Release 1.0: hand-off views, ``signoff run signoff/xpic_rls.toml``:
  ``SIGNOFF PASS xpic_rls: 31 passed`` with ``rebuilt`` 6 of 6 and
  ``record`` 16 of 16. Own checks (views, clock tree with 0.470 ns of skew,
  outline, TopMetal2, vectoring cycles), scan shift through 7,875 flops,
  and the sky130 reference checks (wrappers, four-state reset, traces,
  memory map with 58 gates) all passed.
- Release 1.1: the ECO again on the release 1.0 database (published
  14:58), then ``SIGNOFF PASS xpic_rls_resend: 32 passed`` with ``rebuilt``
  7 of 7 and ``record`` 17 of 17, and all 12 own checks passing.
- Release 1.2: detailed routing (to 15:13), clock balance, ECO (16:14) and
  the step after it (published 16:53), then ``SIGNOFF PASS xpic_rls_lp: 31
  passed`` with ``rebuilt`` 7 of 7 and ``record`` 17 of 17, and all 13 own
  checks passing, the output traces equal to the release 1.1 synthesis
  among them. Its ``final.v`` and ``final.odb`` have the SHA-256 sums of
  run ``lpc``'s (e70d66ec..., 5455927b...), which are identical to run
  ``lpb``'s.

Figures (``record`` compared each with ``runs/signoff.csv``):

=========================  =========  =========  =========
Figure                     1.0        1.1        1.2
=========================  =========  =========  =========
Setup, slow                +0.050 ns  +0.055 ns  +0.113 ns
Hold, fast                 +0.030 ns  +0.030 ns  +0.048 ns
Power                      85.361 mW  85.415 mW  60.915 mW
=========================  =========  =========  =========

3 What these runs do not show
=============================

- Run ``sc`` shared the machine with run ``ad`` at ``nice -n 19`` until
  18:13; its time on an idle machine was not measured.
- Run ``ad`` ran in a build folder that held stages of an earlier,
  stopped run of the same inputs, so its 250 min is not the time of
  ``make signoff-releases`` from an empty build folder. Run ``ac``'s
  stages from empty are recorded in runs ``ab`` and ``lpc``.
- The release runs (``--release``) were not repeated: ``runs/signoff.csv``
  did not change.
