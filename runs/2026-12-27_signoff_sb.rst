=============================================================
Run sb: make signoff of releases 1.3 and 1.4 from empty
=============================================================

Run ``sb`` is ``make signoff SIGNOFF_ARGS=--record`` at commit 1783bff, in
a clean clone with an empty linked build folder and an empty home folder,
at the default thread counts (``SPARE_CORES`` 8, ``FREEZE_CORES`` 4). It
started at 08:20, beside a release 1.3 release run, the release 1.4
sign-off and release runs, a second run of the release 1.4 ECO and, from
09:58, ``make signoff-releases`` at lower priority, all on the same
15-core machine.

1 The parallel make stopped at the floorplan
============================================

The first part of ``make signoff`` runs the release 1.3 layout, the release
1.1 synthesis and the release 1.4 synthesis side by side (``make -j 3``).
Both syntheses ended, but the layout stopped after 3 min::

  make[4]: *** No rule to make target '.../spare/2_1_floorplan.sdc',
  needed by '.../spare/2_floorplan.sdc'.

ORFS makes ``2_floorplan.sdc`` from ``2_1_floorplan.sdc``, which only the
step that writes ``2_1_floorplan.odb`` writes and which has no rule of its
own. The ORFS sub-make took the parent's job slots, and reached
``2_floorplan.sdc`` before that step had run. Runs ``sa`` and ``lpc`` ran
their layouts in serial makes and never met it.

``make -j 3 spare-layout`` in a scratch clone with an empty build folder
stopped with the same message. Commit 8962761 runs each layout that builds
beside other work (``spare-layout`` in ``make signoff``, ``lp-final`` in
``make signoff-releases``) in a serial sub-make, whose tools keep their
thread counts. ``make -j 3 spare-layout-serial eco-resend-synth
freeze-synth`` in the same scratch clone, emptied again, passed the
floorplan and was stopped in global placement. A whole ``make signoff`` at
commit 8962761 has not run.

2 The rest of the run
=====================

The second part (``make -j 2 spare-signoff-steps freeze-signoff``) went on.
The release 1.3 sign-off steps found no database and failed at once. The
release 1.4 branch built the release 1.3 layout as its prerequisite, past
the floorplan, whose ``2_1_floorplan.sdc`` existed by then:

==============================  ======================  =================
Stage                           Run sb                  Same as run sa
==============================  ======================  =================
Synthesis                       08:20 to 08:22          (netlist paths
                                                        differ only)
Floorplan and placement         08:23 to 08:41          ``placed.odb``
                                                        identical
Clock tree                      to 08:49                ``4_cts.odb``
                                                        identical
Global and detailed routing     to 09:33                ``6_final.odb``
                                                        identical
Clock balance                   09:38 to 09:56          identical
ECO                             09:56 to 10:15          ``final.odb``
                                                        identical
Step after the ECO              10:15 to 10:49          identical
Timing fix                      10:49 to 11:10          ``final.odb``
                                                        identical
Mend, published                 11:10 to 11:27          ``final.odb``,
                                                        ``final.v``,
                                                        ``final.sdc``
                                                        identical
==============================  ======================  =================

The release 1.3 layout took 187 min from an empty build folder, and its
``final.odb``, ``final.v`` and ``final.sdc`` are identical byte for byte to
run ``sa``'s. Its GDS has the same records, apart from the dates of the
library and its cells. The synthesized netlist differs from run ``sa``'s
only in the source paths of its attributes.

``make spare-signoff-steps SIGNOFF_ARGS=--record`` was then started by hand
in the same clone, with the same empty home folder, at 11:27, beside the
release 1.4 ECO of the make. Its ``signoff run
signoff/xpic_rls_spare.toml --record`` ended ``SIGNOFF PASS xpic_rls_spare:
30 passed`` at 12:25, 54 min after it started, with ``rebuilt`` passing 7
of 7 against the committed ``views/spare/``, and wrote the figures that run
``sa`` had recorded: ``runs/signoff.csv`` in the clone was unchanged. Its
``make spare-own-checks`` then passed all 14 checks, with the same lines as
run ``sa``'s apart from run times, and the steps ended with status 0 at
12:57, after 90 min.

The release 1.4 ECO of the make (``make freeze-eco``) ran from 11:27 to
12:31 on this layout. Its ``final.odb``, ``final.v`` and ``final.sdc``,
the patch report, the list of nets routed again and the timing reports
are identical byte for byte to run ``fb``'s. The make then wrote the
release 1.4 views (``rebuilt`` 7 of 7 against the committed
``views/freeze/``), and its ``signoff run signoff/xpic_rls_freeze.toml
--record`` ended ``SIGNOFF PASS xpic_rls_freeze: 31 passed`` at 13:33,
about 57 min after it started. The 16 figures that it wrote are those that
run ``fb`` recorded at commit 8962761. The release 1.4 own checks of the
make (``make freeze-own-checks``) were stopped unfinished at 13:45, and
with them the make; the same checks on run ``fb``'s identical database
passed all 14 at commit 8962761.

3 What is open
==============

One ``make signoff`` at commit 8962761 or later, from an empty build folder
and unbroken, has not run. Run ``sb`` shows each of its stages from empty,
with the release 1.3 sign-off steps started by hand: both sign-off runs
ended SIGNOFF PASS, the release 1.3 own checks passed, and every published
layout equals runs ``sa`` and ``fb``. Run ``sb`` took 187 min to the
release 1.3 layout and 313 min to the end of the release 1.4 sign-off
(08:20 to 13:33) on a machine shared with other runs, against the aim of
about 5 hours for the whole target, own checks included.
