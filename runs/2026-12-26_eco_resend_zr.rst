=========================================
Run zr: release 1.1 as an ECO on run z
=========================================

Run ``zr`` is release 1.1 (``CTRL.SEND``, plan section 9) built by ``make
eco-resend`` on the routed database of run ``z`` and signed off by ``make
signoff``. It ran in the build folder of run ``z``, whose release 1.0 stages
were kept: the 1.0 ECO printed ``ECO kept: inputs unchanged since the
published result``, because no input of release 1.0 changed since run
``z``. The thread count was 8 (``FLOW_CORES=8``), as in run ``z``.

1 Changed registers and cones
=============================

The patched RTL took the 1.0 synthesis script (``make eco-resend-synth``).
Its netlist maps the filter and the vectoring unit differently from the 1.0
netlist (the filter's module has 15,934 cells against 15,773), although
their RTL is unchanged, because the patch moves the names that Yosys
numbers. A first proof over the whole flattened netlist had proved about
11,800 of its 281,624 points in 40 minutes and was stopped. The proof of
``netlist_diff.tcl`` compares only the four modules whose RTL changed and
took under 20 s. It found
the points below unproven, and ``cones.py`` then wrote the cones.

::

    Unproven $equiv ... \u_apb_regs/apb_rdata[0]_reg/D_gold
    Unproven $equiv ... \u_sequencer/load_start_reg/D_gold
    Unproven $equiv ... \apb_rdata_gold          (driven by apb_rdata[0]_reg)
    Unproven $equiv ... \load_start_gold         (driven by load_start_reg)
    cones: 2 changed registers, 6 new registers, 81 gates to copy

Without ``-undef`` the proof passed ``load_start_reg/D``, because the new
``send_pending`` starts undefined and an undefined value was taken as
agreement. The first version matched gate pins by name as well, and a match
of two unrelated gates named ``_541_`` hid the change. Both were found by
checking the proof against the known change of ``load_start`` before the
flow used it.

2 The ECO
=========

``eco_resend.tcl`` printed the lines below (the added and removed cells
are listed one by one in the log).

::

    ECO sweep: 9 dead cells removed
    ECO clock: u_apb_regs/cmd_send_reg on clknet_5_18_0_clk_apb, 26.0 um away
    ECO clock: u_cdc/core_cmd_send_reg on a new leaf buffer eco_resend_clock_buffer_1 beside it
    ECO clock: u_cdc/hold_send_reg on clknet_5_8_0_clk_apb, 34.0 um away
    ECO clock: u_cdc/send_pending_reg on clknet_5_18_0_clk_apb, 26.0 um away
    ECO clock: u_sequencer/send_armed_reg on eco_resend_clock_net_1, 0.0 um away
    ECO clock: u_sequencer/send_pending_reg on eco_resend_clock_net_1, 0.0 um away
    ECO scan: u_apb_regs/cmd_send_reg ahead of u_apb_regs/apb_rdata\[31\]_reg
    ECO scan: u_cdc/core_cmd_send_reg ahead of status_value\[3\]_reg
    ECO scan: u_cdc/hold_send_reg ahead of u_cdc/hold_init_scale\[2\]_reg
    ECO scan: u_cdc/send_pending_reg ahead of u_apb_regs/apb_rdata\[31\]_reg
    ECO scan: u_sequencer/send_armed_reg ahead of status_value\[3\]_reg
    ECO scan: u_sequencer/send_pending_reg ahead of status_value\[3\]_reg
    ECO repair: 82589 nets of release 1.0 held
    ECO repair: setup under 0.10 ns at 0 endpoints through the patch, 0 of release 1.0 made worse, 5 of release 1.0 left alone
    ECO repair: hold under 0.06 ns at 0 endpoints through the patch, 0 of release 1.0 made worse, 12 of release 1.0 left alone
    [INFO RSZ-0038] Inserted 14 buffers in 11 nets.
    ECO cells: 102 added, 0 resized, 9 removed
    ECO nets: 166 rerouted, 64 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO DRT-0199]   Number of violations = 0.

Every leaf buffer of ``clk_core`` near the crossing drives 8 sinks, so the
three ``clk_core`` flops share one new leaf buffer (``sg13g2_buf_16``, the
size of the nearest leaf). The 102 added cells are the 81 copied gates (a
tie cell among them), the six flops, that buffer and 14 buffers that
``repair_design`` put on 11 new nets over the fanout limit. The nine
removed gates are the part of the old ``apb_rdata[0]`` cone that nothing
else read. The cone of ``apb_rdata[0]`` brings the APB address decode with
it (about 55 gates), more than the few tens of gates that the plan expected,
because cones are copied whole.

The stage took 24 min 24 s (``make eco-resend``), of which detailed
routing and one antenna round took 15 min. The wire grew from 4,463,603 um
to 4,473,914 um (0.23%), mostly the address decode's wires from the APB
port buffers in the southwest corner.

3 Timing of the patch
=====================

Slack on the extracted parasitics of the ECO database, in the flow's
timing (``eco_timing.tcl``), is listed below against run ``z``.

==========  ======  ===========  ===========
Mode        Corner  Run z (ns)   Run zr (ns)
==========  ======  ===========  ===========
func setup  slow    +0.050       +0.055
func setup  typ     +2.178       +2.176
func setup  fast    +2.938       +2.938
func hold   slow    +0.219       +0.219
func hold   typ     +0.125       +0.125
func hold   fast    +0.030       +0.030
==========  ======  ===========  ===========

The paths through the patch keep wide margins: 3.37 ns of setup at slow
into ``load_start_reg`` (the worst ``clk_core`` path to a patched register)
and 0.15 ns of hold at fast on the scan path into ``core_cmd_send_reg``
(``runs/excerpts/resend_patch_paths_zr.txt``, both modes).

4 Sign-off
==========

``make FLOW_CORES=8 SIGNOFF_ARGS='--record -j 7' signoff`` at commit
f48396c ran the release 1.0 and 1.1 halves side by side. Both ended SIGNOFF
PASS::

    SIGNOFF PASS xpic_rls: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS xpic_rls_resend: 31 passed; not applicable: levels, faults, record
    PASS  frozen       6 of 6 items passed, 339 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  rtl          7 of 7 items passed, 798 s
    PASS  goals        5 of 5 items passed, 0 s

The goal items of ``report.json`` read ``cells_added: 102 (at most 150)``,
``cells_removed: 9 (at most 20)`` and ``nets_rerouted: 213 (at most 300)``,
beside ``bench_update_cycles: 291 (at most 320)``.

``equiv`` proves the layout against the release 1.1 synthesis, whose filter
and vectoring unit are mapped differently from the layout's (R8-2), and it
passed in under three minutes. Every own check of both halves passed
(``make own-checks``, ``make scan-check``, ``make ref-checks`` and ``make
resend-own-checks``). The sky130 reference of the patched RTL has 51,433
cells (51,228 for release 1.0), its netlist passes all 12 runs of the
release 1.1 bench, and its traces equal the release 1.1 synthesis's over
25,998 cycles. ``make signoff`` took 88 min 18 s.

The release run followed on the same build, with the ``runs/signoff.csv``
that the sign-off run had recorded::

    signoff run signoff/xpic_rls_resend.toml --release -j 6 --out build/signoff/release_resend
    PASS  drc          3 of 3 items passed, 1057 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       12 of 12 items passed, 670 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xpic_rls_resend: 33 passed; not applicable: levels

It took 30 min 14 s.

5 Before and after
==================

Run ``z``'s figures are those that the release 1.0 half of this
``make signoff`` measured again, and they equal run ``z``'s record.

==================================  ======================  ======================
Figure                              Run z (release 1.0)     Run zr (release 1.1)
==================================  ======================  ======================
Cells added, removed, resized       (start)                 102, 9, 0
Cells moved                         (start)                 0
Nets rerouted                       (start)                 213
Synthesized cells                   68,018                  68,130
Setup, func, slow / typ / fast      +0.050 / +2.179 /       +0.055 / +2.177 /
                                    +2.940 ns               +2.940 ns
Setup, shift, slow / typ / fast     +25.807 / +27.420 /     +25.709 / +27.330 /
                                    +28.292 ns              +28.223 ns
Hold, func, slow / typ / fast       +0.219 / +0.125 /       +0.219 / +0.125 /
                                    +0.030 ns               +0.030 ns
Hold, shift, slow / typ / fast      +0.219 / +0.125 /       +0.219 / +0.125 /
                                    +0.030 ns               +0.030 ns
Clock sinks (own check)             7,767                   7,770
Insertion at slow (own check)       1.733 to 2.203 ns       1.734 to 2.203 ns
Skew at slow / typ / fast           0.470 / 0.343 /         0.469 / 0.343 /
                                    0.276 ns                0.276 ns
Clock pin slew (sign-off)           123 ps                  123 ps
Power                               85.36 mW                85.42 mW
Wire length                         4,463,603 um            4,473,915 um
Scan flops                          7,875                   7,881
IR drop                             0.096%                  0.096%
Routing, antennas, DRC, LVS         clean                   clean
==================================  ======================  ======================

The setup at slow moved by +5 ps and the shift setup by up to 0.1 ns, which
is the scan paths of the APB side through the patch at 25 MHz.

6 Layout
========

``make eco-resend-image`` wrote the pictures of the ECO database below,
reduced for the repository by ImageMagick (``convert -resize 800x -colors
64``, and a crop of the west end for the patch). The copied gates are
green and the new flops yellow. They lie in the west end of the middle
band beside the APB registers and the crossing, and three more near the
sequencer.

.. image:: resend_final.png

.. image:: resend_patch.png

7 Excerpts
==========

* ``excerpts/resend_frozen_zr.txt``: the ``frozen`` check's items and
  figures,
* ``excerpts/resend_setup_slow_zr.txt`` and
  ``excerpts/resend_hold_fast_zr.txt``: the worst ``clk_core`` paths of the
  sign-off run, which are release 1.0's,
* ``excerpts/resend_patch_paths_zr.txt``: the paths to and from the patched
  registers in both modes,
* ``excerpts/resend_scan_chains_zr.txt``: the chain lengths of the scan
  check.

8 Not checked
=============

The run did not rebuild release 1.0 from a clean checkout, because none of
its inputs changed since run ``z``, whose ``make signoff`` did. Sign-off's
``rtl`` check rests 548 of 25,431 compare points (the rotation cells'
multipliers) on 20,000 random cycles instead of a proof, in both
configurations, as its note says; ``equiv`` proved the layout against the
release 1.1 synthesis in full. The trace
comparison with the sky130 reference runs the release 1.0 trace bench,
which writes no ``SEND``. The ECO's own timing before routing has no
parasitics on the new nets, so its repair margins rest on the 1.0 ECO's
experience, and the extracted timing above is what decides.
