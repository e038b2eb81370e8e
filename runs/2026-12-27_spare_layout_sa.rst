===================================================
Run sa: release 1.3 layout with spare cell groups
===================================================

Run ``sa`` is the first layout of release 1.3: the release 1.2 sources with
``spare/rtl.patch`` (the version field from 16 tie cells), laid out by the
release 1.2 flow with ``spare/config.mk`` at 8 threads (``make
spare-layout``), and signed off by ``make signoff-spare``. It ran from
synthesis to GDS twice in part, because the first tries stopped in the
project's own checks, and the final layout took two steps after the
release 1.2 flow, written during the run.

1 Spare groups and version field
================================

``spare/spares.tcl`` creates 48 groups in the floorplan step, after the
macros and keep-outs, and fixes them (status FIRM), so the outline check
reads them with the rest of the floorplan. Each group holds 25 cells
(357.4 um2): 2 ``sdfrbpq_1``, 4 ``nand2_1``, 4 ``nor2_1``, 2 ``inv_1``,
2 ``mux2_1``, 2 ``xor2_1``, 2 ``a21oi_1``, 2 ``o21ai_1``, 2 ``buf_4``, a
``dlygate4sd3_1``, a ``tielo`` and a ``tiehi``, with every input on the net
``spare_NN_low`` of the group's ``tielo``. 40 groups sit on an 8 x 5 grid of
265.6 x 283.5 um, and 8 at half that pitch over the APB registers, crossing
and sequencer (6) and the tap-load control (2), where run ``lpb`` placed
them. The picture is ``runs/spare_final_spares.png``.

========================================  =========================================
Figure                                    Run sa
========================================  =========================================
Starting utilization (outline check)      52.27% (release 1.2: 51.69%)
Cells within 200 um of a group            77,335 of 77,365 at placement; the other
                                          30 are port buffers and scan-out gates
                                          at the south edge of the clock entry's
                                          keep-out, up to 248 um away
Version field                             16 tie cells kept by name (2 ``tiehi``,
                                          14 ``tielo``), reading 0x0101
Buffers swept after the ECO               0 (``dont_touch`` kept)
========================================  =========================================

The first tries met four faults of the flow, each fixed before the next:

- The macro placer stopped on the fixed spares (``MPL-0050``), although
  every macro was already fixed. The spares are made movable for that step
  alone (``spare/macro_place_pre.tcl`` and ``macro_place_post.tcl``).
- ``global_connect`` skips ``dont_touch`` cells (``ODB-0383``), so the
  spares and the version cells had no supply. ``dont_touch`` is now set
  after the grid step (``spare/pdn_post.tcl``), which also stops on an open
  supply pin.
- The tie net of each group had the name of its ``tielo`` instance, which no
  Verilog reader accepts. The net is now ``spare_NN_low``.
- The placed design checks counted the 96 spare flops as unclocked and off
  the chains. Both checks now leave out flops that match XPIC_SPARE_PATTERN
  (empty by default) with their clock pin on a tie cell.

2 Layout
========

============================  ===========================================================
Step                          Run sa
============================  ===========================================================
Global placement              5 min 15 s; chains 1,100 to 1,101 flops (chain 7: 175)
Clock tree                    1,969 ``clk_core`` buffers, 36 at ``buf_16``; latest sink
                              2.575 ns in the resize estimate
Global route                  no overflow; setup -0.20 ns at slow (release 1.2, run lpa:
                              -0.18 ns)
Detailed route                22 min 49 s, 0 violations, 0 antenna violations
Clock balance                 sinks 2.000 to 2.480 ns after 12 buffers resized
ECO (release 1.0 script)      154 cells inserted, 6 resized; setup -0.014 ns before,
                              -0.081 ns (8 endpoints) after, on its extraction
Power recovery                84 cells sized up for slew, 1,341 downsized in 5 rounds;
                              setup -0.067 ns, hold +0.044 ns
Timing fix (second ECO pass)  8 cells inserted, 20 resized, setup margin 0.20 ns;
                              setup +0.167 ns, hold +0.055 ns
Mend                          ``u_history/place28974`` from ``buf_1`` to ``buf_4``, its
                              nets and ``spare_01_low`` routed again; timing unchanged
============================  ===========================================================

The first ECO pass repaired setup to +0.10 ns on its own estimate and read
-0.081 ns once its routes were extracted. The failing paths run from
``u_filter/sum_im[17]_reg`` to ``u_filter/write_value[29]_reg`` with 2.465 ns
of launch latency against 2.166 ns of capture latency. The power recovery
step repairs hold only, so a second pass of the ECO script runs on its result
with a setup margin of 0.20 ns (``make spare-timing-fix``).

The first sign-off of the fixed layout failed two items, which the mend step
(``spare/mend.tcl``, settings in ``spare/fix_config.mk``) removes:

- ``electrical``: 0.6245 ns of slew at ``u_history/u_ram0/u_macro/A_DIN[8]``
  at slow, against the SRAM's 0.5952 ns, on a net that a ``buf_1`` drives.
  The flow's own timer did not list it.
- ``parasitics``: 12 pins of ``spare_01_low`` (four ``nand2`` and the flops'
  clock and reset) formed a piece of the net's parasitic network that did
  not reach its driver, although LVS joined them. The router had connected
  them through a pin shape.

3 Sign-off
==========

``signoff run signoff/xpic_rls_spare.toml --record`` on the mended layout,
at commit 37bb1fc, ended ``SIGNOFF PASS xpic_rls_spare: 30 passed; not
applicable: frozen, levels, faults, record`` in 56 min, 52 of them in DRC,
and wrote the 15 figures of release 1.3 to ``runs/signoff.csv``. An earlier
sign-off of the fixed layout, before the mend step, failed ``electrical``
and ``parasitics`` as described above and ``rebuilt``, since the views were
not yet committed. It was stopped in its DRC.

==========================  ==================  ==================
Figure                      Release 1.2 (lpb)   Release 1.3 (sa)
==========================  ==================  ==================
Setup, slow, func           +0.113 ns           +0.167 ns
Hold, fast, func            +0.048 ns           +0.055 ns
Power                       60.91 mW            60.50 mW
Clock skew (sign-off)       0.478 ns            0.483 ns
Clock pin slew              130 ps              119 ps
Wire                        4.39 m              4.38 m
IR drop                     0.083%              0.070%
Synthesized cells           66,571              66,589
==========================  ==================  ==================

The release run (``--release``) has not run.

Every own check of ``make spare-own-checks`` passed on the mended layout:
views, pin order (325 pins, equal to release 1.0's), clock tree (insertion
1.997 to 2.479 ns at slow, 2.603 ns with the late derate, skew 0.483 ns;
typical 0.357 ns and fast 0.290 ns of skew), outline (52.27%), TopMetal2,
vectoring cycles (9 a column), scan shift (7,881 flops in 8 chains, 96 spare
flops exempt), spare groups (48 complete, every non-flop spare
``dont_touch``), wrappers, four-state reset, the sky130 reference bench and
traces (25,998 cycles identical), the memory and clock-gate table (72 gates
and the version field in both kits) and the output traces against the
release 1.1 synthesis.

4 Time
======

At 8 threads, beside other runs, synthesis took 1 min, placement 10 min,
the tree 3 min, global routing 7 min and detailed routing 23 min. The clock
balance, ECO, power recovery, timing fix and mend steps took about 20, 45,
35, 12 and 15 min.
