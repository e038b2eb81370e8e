=========================================
Trial clock trees for release 1.2
=========================================

1 Design
========

Release 1.0's core clock tree is built by the tree builder with no buffer
list, so it takes ``sg13g2_buf_16`` at every level. Its leaves drive 8
sinks within 50 um (about 40 fF), which a much smaller buffer drives within
the slew limit, and 171 balancing load cells hang on its branches. Release
1.2 sizes the tree to its loads (plan section 11.2). The tree is built as
before but without load cells, and ``lp/clock_resize.tcl`` then takes every
``clk_core`` buffer, from the leaves up, to the smallest size that keeps the
slew at its loads and at its children's loads within 0.12 ns and every sink
below it no later than 2.42 ns, both at slow before derate. A buffer on the
way to the latest sinks therefore keeps ``buf_16``. The settings are the
clock tree section of ``lp/config.mk``.

The trials ran the ORFS tree step of ``lp/config.mk`` on a copy of run
``z``'s placed database (commit f48396c), three threads, with each trial's
settings on the command line (``make lp-clock-trial CLOCK_TRIAL=NAME
CLOCK_TRIAL_PLACED=.../3_place.odb ...``). Trial ``lc`` ran at commit
b05d794, and the others with the same scripts before their comments and
error checks were final. Every figure is an estimate with wires from
placement and the platform's clock wire, before routing:

- power at typical, ``func``, from ``report_power`` (clock and sequential
  groups), with the workload activity of release 1.0's sign-off applied by
  name and every tree cell given the rate of its own root (the port, or the
  gate above it), because a trial's buffer names do not mean the same branch;
- insertion and skew by the own clock tree check without a SPEF, at every
  corner;
- the largest slew and the worst slack at slow and fast.

Trial ``r10`` (release 1.0's settings) wrote a ``4_1_cts.odb`` byte for byte
equal to run ``z``'s, also with ``flow/config.mk`` and the settings of
commit b44d945 left unset, so the new settings keep release 1.0's tree
step as it was.

2 Estimate against the routed tree
==================================

On run ``z``'s own tree this estimate reads later than the routed tree, and
it ranks the sinks differently, as the following table shows (slow, before
derate, ns).

======================================  ==============  ==============
Reading of run z's tree                 Free-running    Behind a gate
======================================  ==============  ==============
Placement, platform clock wire          2.155 to 2.416  2.204 to 2.524
Placement, Metal5 clock wire            1.555 to 1.773  1.488 to 1.863
Sign-off SPEF of the routed layout      1.784 to 2.203  1.733 to 2.145
======================================  ==============  ==============

In the estimate the latest sinks are the weight registers behind their gates
(``u_filter/g_weight[23].value[16]_reg`` at 2.524 ns), but in the routed
layout they are free-running registers of the vectoring unit at 2.203 ns,
and the routed skew of 0.470 ns leaves 0.13 ns below the limit. A buffer
that delays the latest free-running branch by some amount therefore adds
about that amount to both the routed insertion and the routed skew, while
the estimate shows neither. The latest arrival is held at 2.42 ns for that
reason, the latest free-running register of release 1.0 in the same
estimate, and not at the plan's 2.5 ns aim.

3 Trials
========

The trials below differ from release 1.0 in the settings named. ``Resize``
is ``lp/clock_resize.tcl`` with its slew limit and latest arrival (ns).
Power is in mW at typical, insertion in ns at slow with the check's 5% late
derate in brackets, and skew in ns at slow, typical and fast. Hold buffers
are those that the tree step's repair inserted.

==========  ===========================  =======  ==========  =====================  ==================  ==========
Trial       Settings                     Clock    Sequential  Insertion, slow        Skew                Hold
                                         group    group                                                  buffers
==========  ===========================  =======  ==========  =====================  ==================  ==========
r10         release 1.0                  32.42    28.96       2.155 to 2.524         0.369 0.299 0.249   419
                                                              (2.650)
e_cts       buffer list buf_2 to         17.23    28.78       2.316 to 2.753         0.437 0.332 0.264   466
            buf_16, root buf_16, leaf                         (2.891, FAIL)
            buf_4, no load cells
b_loads     resize 0.12 / 2.5,           16.71    28.72       2.126 to 2.475         0.348 0.241 0.177   417
            buf_1 to buf_16                                   (2.598)
a_resize    b_loads, no load cells       12.69    28.70       2.143 to 2.476         0.333 0.237 0.186   405
                                                              (2.600)
f_nobuf1    a_resize, buf_2 to buf_16    12.72    28.70       2.154 to 2.476         0.322 0.237 0.186   408
                                                              (2.600)
d_slew      a_resize, slew 0.10          13.46    28.74       2.169 to 2.479         0.310 0.233 0.184   406
                                                              (2.603)
c_latest    a_resize, latest 2.42        13.58    28.69       2.087 to 2.451         0.364 0.273 0.208   388
                                                              (2.573)
lc          c_latest, buf_2 to buf_16    13.61    28.70       2.087 to 2.451         0.364 0.273 0.209   391
            (``lp/config.mk``)                                (2.573)
==========  ===========================  =======  ==========  =====================  ==================  ==========

Trial ``e_cts`` chooses buffers by slew alone, as the tree builder does with
a list. Its leaves are ``buf_4``, and the latest sink moves 0.23 ns later to
2.753 ns, 2.891 ns with the derate, which fails the check's 2.7 ns even in
this estimate. Choosing by arrival as well (``a_resize``) saves more and
moves no sink past the limit, because the resize takes the upper levels
down too while it keeps ``buf_16`` on the latest paths.

The load cells cost 4.0 mW on the resized tree (``b_loads`` against
``a_resize``), more than the 2.36 mW that they take themselves, because
they also load their drivers. Without them skew changed by less than
0.02 ns, so the builder's delay buffers (9 free-running, left as the resize
sizes them) are all the balancing that skew needs here.

The choice between 2.5 and 2.42 ns rests on the latest free-running
register, which the routed tree follows (section 2). The following table
gives it for both (slow, before derate, ns).

=========  =========================  ======================
Trial      Platform clock wire        Metal5 clock wire
=========  =========================  ======================
r10        2.416                      1.773
a_resize   2.471 (+0.055)             1.867 (+0.094)
lc         2.404 (-0.012)             1.799 (+0.026)
=========  =========================  ======================

With 2.5 ns the free-running branches move up to 0.09 ns later, which would
take the routed skew to about 0.56 ns. With 2.42 ns they stay within
0.03 ns of release 1.0, for 0.9 mW. ``buf_1`` saved nothing (``f_nobuf1``
against ``a_resize``) and is the buffer most sensitive to the routed wire,
so the list starts at ``buf_2``. A slew limit of 0.10 ns cost 0.8 mW. With
0.12 ns the loads of the resized buffers reach 0.120 ns at slow, as the
resize allows, and 0.081 ns at typical, where sign-off holds clock pins to
150 ps, so 0.12 ns was kept.

4 Chosen tree
=============

The tree step of ``lp/config.mk`` printed::

    Clock resize: 1826 buffers, latest sink 2.465 ns, worst slew 0.379 ns before
    Clock resize: sg13g2_buf_16 515 sg13g2_buf_2 502 sg13g2_buf_4 664 sg13g2_buf_8 145
    Clock resize: latest sink 2.410 ns, worst slew 0.318 ns after
    [INFO RSZ-0032] Inserted 391 hold buffers.

The 0.318 ns is at a pin driven by a ``buf_16`` that the resize left as
it was (section 5). The ``clk_core`` buffers of the two trees compare as
follows, with power at typical (mW). The 37 ``clk_apb`` buffers are not
resized and take 0.40 mW in both.

======================  =================================  ===========================================  ============
Class                   Release 1.0                        Chosen tree                                  Power
======================  =================================  ===========================================  ============
Free-running leaves     806 buf_16                         376 buf_2, 428 buf_4, 1 buf_8, 1 buf_16      18.69, 7.15
Free-running upper      245 buf_16                         4 buf_2, 63 buf_4, 95 buf_8, 83 buf_16        9.31, 5.16
Delay buffers           9 buf_16                           3 buf_8, 6 buf_16                            0.27, 0.23
Gated leaves            552 buf_16                         117 buf_2, 162 buf_4, 17 buf_8, 256 buf_16   0.90, 0.38
Gated upper             214 buf_16                         5 buf_2, 11 buf_4, 29 buf_8, 169 buf_16       0.39, 0.21
Load cells              171 buffers, 363 inverters         none                                         2.36, 0
======================  =================================  ===========================================  ============

Of the 256 gated leaves that keep ``buf_16``, all drive weight registers,
the latest sinks of the estimate. They take almost no power, since their
gates are closed in most cycles.

The estimated saving at typical is 18.8 mW in the clock group (32.42 to
13.61 mW) and 0.26 mW in the sequential group (28.96 to 28.70 mW), 19.1 mW
in all (85.38 to 66.28 mW). The same measure of run ``z``'s tree gives
85.38 mW against the 85.36 mW of release 1.0's sign-off, but the saving
is still an estimate, made before routing.

Insertion at slow fell from 2.524 to 2.451 ns (2.573 ns with the derate),
because the smaller leaves load the shared upper levels less. Skew is
0.364 ns at slow, 0.273 ns at typical and 0.209 ns at fast. After the
flow's repair, the estimate reads a worst hold slack of -0.049 ns at fast
(total -0.66 ns) against -0.083 ns (total -1.63 ns) on release 1.0's tree,
and a worst setup slack of -0.111 ns at slow against -0.114 ns.

5 Not checked, and risks
========================

- Nothing here is routed. The limits of section 1 hold in the estimate of
  section 2, and the routed insertion and skew of the sized tree are
  judged only by the own check on the release 1.2 layout.
- Clock pin slew is over 150 ps in the estimate on release 1.0's tree as
  well as on every trial. It reads 177 to 182 ps at slow and 149 to 153 ps
  at typical at ``u_history/u_ram1``'s ``A_CLK``, and 195 to 198 ps at slow
  and 186 to 188 ps at typical at the gain gates of cell 0 (314 and 248 ps
  in ``e_cts``). These pins are driven over long wires by buffers that the
  resize leaves as they are. Routed, release 1.0 read 123 ps at typical in
  the sign-off. Whether the long leaf wires keep that margin in release 1.2
  is judged only by sign-off ``clocks``.
- Hold was read at fast in the estimate only, after the flow's repair of
  the tree step. Hold after global routing, after the ECO and with extracted
  parasitics was not checked. Later repair stages could also resize clock
  buffers again, which was not looked at.
- The skew margin left by release 1.0's routed tree is 0.13 ns. The limit
  of 2.42 ns keeps the free-running branches within 0.03 ns of release
  1.0 in both wire models, but a routed skew near the limit remains
  possible, and the first routed 1.2 layout must show it.
- These trials used release 1.0's placement and netlist. The trial on the
  release 1.2 placed design, with its new clock gates, is still to be run
  (``make lp-clock-trial`` with ``CLOCK_TRIAL_PLACED`` at its
  ``placed.odb``).

6 Trials on the release 1.2 placement
=====================================

The first release 1.2 layout (run ``lp``, commit ef66b52, 4 threads) was
placed with the 14 new clock gates of ``lp/rtl.patch`` and built its tree
with the settings above. Its tree step printed::

    Clock resize: 1941 buffers, latest sink 2.594 ns, worst slew 0.287 ns before
    Clock resize: sg13g2_buf_16 914 sg13g2_buf_2 336 sg13g2_buf_4 264 sg13g2_buf_8 427

The latest sink, a weight register behind its gate, was already past the
2.42 ns limit when the builder finished, and so was one slew (0.287 ns at a
repair buffer on a long clock wire). A buffer with such a sink or pin below
it could never fit, so 914 buffers kept ``buf_16``. ``clock_resize.tcl``
now bounds each buffer by the larger of the limit and what the builder
left below it, so such a buffer is still sized but makes nothing worse.
The trials below ran the tree step again on run ``lp``'s placed database
with ``make lp-clock-trial`` and the activity of run ``zr``'s release 1.1
sign-off. The 14 new gates are missing from that activity and were taken
as open in every cycle, so the gated subtrees, the flops behind the new
gates and the data nets whose names changed are overestimated, and the
totals are upper bounds rather than figures.

===========  ==================  ========  ==============  ============  ======================  ===============
Trial        Limit, bound        buf_16    Clock (mW)      Seq (mW)      Insertion slow (ns)     Skew slow (ns)
===========  ==================  ========  ==============  ============  ======================  ===============
lp_run1      2.42, no bound      914       21.02           31.91         2.212 to 2.587 (2.717)  0.375
lp_fix       2.42, bound         590       18.86           31.90         2.212 to 2.587 (2.717)  0.375
lp_l2.50     2.50, bound         153       15.08           31.80         2.220 to 2.588 (2.718)  0.368
lp_l2.58     2.58, bound         43        13.94           31.78         2.236 to 2.588 (2.718)  0.353
===========  ==================  ========  ==============  ============  ======================  ===============

With the bound, raising the limit towards the latest sink moves the early
branches later and leaves the latest sink where it was, so skew falls as
power falls. The insertion of 2.718 ns with the derate is over 2.7 ns in
this estimate, as it would be for release 1.0's tree, which read 2.650 ns
here and 2.313 ns once routed and extracted. The routed tree of the full
run decides it. The worst estimated hold slack at fast after the tree
step's repair was -0.097 ns (lp_l2.58) against -0.091 ns (lp_fix).

``lp/config.mk`` now takes 2.58 ns. The full run restarted from the tree
step with it.
