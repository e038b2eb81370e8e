==========
Run table
==========

Runs up to ``e`` are timed at the slow corner in ``func`` with ideal clocks,
5% derates and 0.25 ns of setup uncertainty. Runs ``f`` and later start from
run ``e``'s placed database; their figures are in the second table.

======  ========================  ================  ================  ==========  ==========  ======================
Run     Stage reached             WNS (ns)          TNS (ns)          Hold (ns)   Cells       Core (um)
======  ========================  ================  ================  ==========  ==========  ======================
base    detailed placement        -0.602            -16.84            -0.614      130,088     2281 x 1520
run2    detailed placement        -1.439            -51.87            -0.60       135,390     2282 x 1520
b_hc    detailed placement        -3.79             -472              -0.56       62,065      2076 x 1383
c_hc    detailed placement        -1.67             -159              -0.60       63,772      2099 x 1399
c_ks    repair (stopped)          -0.93 (global)    -37 (global)                  67,009      2119 x 1414
c_none  global placement          -1.43             -116                          62,264      2091 x 1395
d_ks    detailed placement        -0.45             -12.7             -0.62       67,273      2123 x 1415
e       detailed placement        -0.07             -0.41             -0.63       67,427      2125 x 1418
======  ========================  ================  ================  ==========  ==========  ======================

==========  ====================  ==============  ============  ==============  ========  =============  ==============
Run         Stage reached         WNS (ns)        TNS (ns)      Hold (ns)       Overflow  Router DRC     Source
==========  ====================  ==============  ============  ==============  ========  =============  ==============
f           clock tree            -0.08           -0.09                                                  placement RC
g           detailed route,       -0.49           -46.2                         0         406 at iter    global route
            stopped at iter 11                                                            10
l           detailed route,                                                               635 at iter    router
            stopped at iter 8                                                             8
j           GDS, full sign-off    -1.40           -37.3         -0.44 (slow)    0         2,380          sign-off,
                                                                -0.16 (fast)              (750 in        extracted
                                                                                          sign-off)
m           global placement      not timed                                     107                      global route,
                                                                                                         10 extra iter
n           detailed placement    -2.55           -261.5                                                 placement RC
p           global route,         -2.79 (placed)  -272, placed                  not                      placement RC
            stopped                                                             finished
q           global route,         -0.19 (tree)    -2.2 (tree)   0.03 (tree)     8,299                    placement RC;
            stopped                                                                                      global route,
                                                                                                         10 extra iter
r           detailed placement    -2.64           -218                          8,472                    as q
s           detailed placement    -10.02          -1,680                        33,315                   as q
u           global route          -0.615          -17.4         +0.030          0                        global route
            (free placement)      (-0.14 placed)
u           GDS, no ECO;          -0.674          -13.0         -0.013 (typ)    0         0              sign-off,
            sign-off checks                                     -0.073 (fast)                            extracted
w           make signoff          -0.798 (ECO)    -11.9         +0.032 (fast,   0         0              sign-off,
            (commit 04469d8)                                    ECO)                                     extracted
x           make signoff          -0.782          -12.05        -0.004 (fast)   0         0              sign-off,
            (commit 862e665)                                    +0.075 (typ)                             extracted
za          detailed placement    +0.06           0                                                      placement RC
            (commit ce40cce)
z           make signoff          +0.050          0             +0.030 (fast)   0         0              sign-off,
            (commit 1d17e7f)                                                                             extracted
zr          make signoff, ECO     +0.055          0             +0.030 (fast)   0         0              sign-off,
            of release 1.1 on z                                                                          extracted
            (commit f48396c)
ab          make signoff, clean   +0.050/+0.055   0             +0.030 (fast)   0         0              sign-off,
            checkout of 1.0 and                                                                          extracted
            1.1 (commit 165125f)
lpa         sign-off of release   +0.055          0             +0.042 (fast)   0         0              sign-off,
            1.2 after the ECO                                                                            extracted
            (commit 08b6de4)
lpb         sign-off of release   +0.113          0             +0.048 (fast)   0         0              sign-off,
            1.2 after clock                                                                              extracted
            balance, ECO and
            step after it
            (commit 719c2be)
ac          make signoff of       +0.050/+0.055/  0             +0.030/+0.030/  0         0              sign-off,
            1.0, 1.1 and 1.2      +0.113                        +0.048 (fast)                            extracted
            (commit 7c9f72d)
lpc         make signoff-lp from  +0.113          0             +0.048 (fast)   0         0              sign-off,
            an empty build                                                                               extracted
            folder (commit
            e5986ec)
sa          release 1.3 with      +0.167          0             +0.055 (fast)   0         0              sign-off,
            spares, after timing                                                                         extracted
            fix and mend
            (commit 024895f)
fa          release 1.4 in metal  +0.167          0             +0.055 (fast)             12 (Metal2     sign-off,
            only on sa before                                                                spacing)      extracted
            its mend (scripts
            before 725332e)
fb          release 1.4 in metal  +0.167          0             +0.055 (fast)             0              sign-off,
            only on mended sa                                                                             extracted
            (commit e3a9a20;
            signed off at
            1783bff)
sb          make signoff of 1.3   +0.167          0             +0.055 (fast)             0              sign-off,
            and 1.4 from an                                                                               extracted
            empty build folder
            (commit 1783bff;
            layout as sa)
sc          make signoff of 1.3   +0.167          0             +0.055 (fast)             0              sign-off,
            and 1.4 from an                                                                               extracted
            empty build folder,
            unbroken (commit
            7794607; as sa, fb)
ad          make signoff-         +0.050/+0.055/  0             +0.030/+0.030/  0         0              sign-off,
            releases of 1.0 to    +0.113                        +0.048 (fast)                            extracted
            1.2 (commit 7794607;
            as ac)
lc          clock tree, trial     -0.111 (slow)   -0.37         -0.049 (fast)                            placement RC
            on z's placement
            (lp/config.mk,
            commit b05d794)
zp1         power recovery on z,  +0.007          0             +0.033 (fast)             0              ECO timing,
            no guard                                                                                     extracted
            (commit f6539ea)
zp2         power recovery on z,  +0.012          0             +0.032 (fast)             0              ECO timing,
            guard on worst paths                                                                         extracted
            (commit 5b2b0e3)
zp3         power recovery on z,  +0.092          0             +0.032 (fast)             0              ECO timing,
            guard on cells                                                                               extracted
            (commit 8b1bf8b)
ga          clock tree, release   -0.13           not read                                               placement RC
            1.4 sources at
            8.0 ns (commit
            832a8ad, without
            the erratum patch)
gb          release 1.5 at        +0.056          0             +0.060 (fast)   0         0              sign-off,
            8.0 ns, mended                                                                               extracted
            (commit 9641f2a)
fast_s7     clock tree, ABC at    -0.15           not read                                               placement RC
            7,000 ps on cells
            and vectoring
fast_m      global route, setup   -0.218          -3.5                          0                        global route
            margin 0.2 at the
            tree
fast_b      detailed placement,   +0.11           0                                                      placement RC
            corner RC scales,
            0.6 ns slew limit
sd          make signoff from     -0.658          -5.976        -0.236 (slow)   0         0              ECO timing,
            empty, stopped in                                                                            extracted
            the ECO (commit
            a686f30; as gb)
lb          make fast-layout at   -0.355          -31.524       +0.030 (fast)                            mend timing,
            68424a7 (sources                                                                             extracted
            with rtl_rules),
            not signed off
lm          make fast-layout at   +0.017          0             +0.030 (fast)   0         0              mend timing,
            02e2948 with the                                                                             extracted
            mend step, mended
            again at 5fed968;
            clock tree check
            fails, not signed
            off
ln          mend step of lm at    +0.032          0             +0.030 (fast)   0         0              mend timing,
            90ffb8b, one tree                                                                            extracted;
            buffer moved below                                                                           sign-off
            an SRAM; SIGNOFF                                                                             +0.032 /
            PASS, clock tree                                                                             +0.030
            check passes
==========  ====================  ==============  ============  ==============  ========  =============  ==============

Run ``j``'s final database holds 88,569 instances besides fill and tap cells,
with 1,416,898 um2 of standard cells (63.7% of the core with the SRAMs). Records:
``2026-12-24_clock_tree.rst`` (f, g), ``2026-12-25_route_j.rst`` (g, j, l),
``2026-12-25_signoff_j.rst`` (the full sign-off run).

Runs ``m`` to ``s`` place the revised floorplan (plan section 7.3). Run
``m`` has the RTL of commit 93c2673 and the earlier synthesis, run ``n`` the
synthesis that keeps every register, and runs ``p`` to ``s`` also the
one-hot selects of the vectoring unit (commit aac0a47). Run ``q`` is
``make signoff`` from a clean checkout at commit 992e264, stopped in global
routing. Run ``u`` is a free placement (``XPIC_REGIONS=0``) taken to global
routing with the clock layers and trunk rule of commit e326f6c. Records: ``2026-12-25_floorplan_n.rst`` (m, n),
``2026-12-25_clock_tree_n.rst`` (trial trees on e and n),
``2026-12-25_route_q.rst`` (p, q, r, s, u, and m's global route),
``2026-12-25_rtl_registers.rst`` (synthesis that keeps registers),
``2026-12-25_eco_trial.rst`` (the ECO stage on run j),
``2026-12-25_route_u.rst`` (run u routed in detail, with sign-off's layout,
logic and timing checks),
``2026-12-25_signoff_x.rst`` (runs w and x, ``make signoff`` from clean
checkouts of the free placement with cells at the SRAM pins),
``2026-12-25_signoff_z.rst`` (runs za and z, the vectoring operand
registers, the ECO's clock pin moves and margins, and release 1.0).
``2026-12-26_eco_resend_zr.rst`` (run zr, release 1.1 as an ECO on run z's
layout, signed off with release 1.0 in one ``make signoff``).
``2026-12-26_signoff_ab.rst`` (run ab, both releases rebuilt and signed
off by ``make signoff`` from a clean checkout).
``2026-12-26_lp_layout_lpa.rst`` (run lpa, the first release 1.2 layout,
60.98 mW, not signed off).
``2026-12-26_lp_layout_lpb.rst`` (run lpb, release 1.2 with its tree
balanced after routing, 60.91 mW, SIGNOFF PASS).
``2026-12-26_signoff_ac.rst`` (run ac, one ``make signoff`` of all three
releases, SIGNOFF PASS for each).
``2026-12-26_lp_clock_trial.rst`` (trial lc and the other trial trees of
release 1.2 on run z's placement).
``2026-12-26_lp_eco_power_trial.rst`` (runs zp1 to zp3, release 1.2's
post-route downsizing tried on run z's layout).
``2026-12-27_lp_clean_lpc.rst`` (release 1.2 from an empty build folder),
``2026-12-27_spare_layout_sa.rst`` (release 1.3),
``2026-12-27_freeze_eco_fa.rst`` (release 1.4, runs fa and fb),
``2026-12-27_signoff_sb.rst`` (run sb, both releases from an empty build
folder), ``2026-12-27_signoff_sc.rst`` (run sc, one unbroken ``make
signoff`` of releases 1.3 and 1.4 from an empty build folder, and run ad,
``make signoff-releases``), ``2026-12-27_fast_paths_ga.rst`` (run ga, the
paths of the release 1.4 sources at 8.0 ns) and
``2026-12-27_fast_layout_gb.rst`` (run gb, release 1.5, with the trials
``fast_s7``, ``fast_m`` and ``fast_b``), ``2026-12-28_fast_layout_lb.rst``
(run lb, release 1.5 sources with ``fast/rtl_rules.patch``) and
``2026-12-28_fast_layout_lm.rst`` (run lm, the same layout with the mend
step, its sign-off and own checks) and ``2026-12-28_fast_mend_ln.rst``
(run ln, the mend step again with one tree buffer moved, the release 1.5
layout, with its sign-off and own checks).

Records of the earlier runs: ``2026-12-24_synth_first.rst`` (base and the rotation cell count),
``2026-12-24_place_base.rst`` (base, run2), ``2026-12-24_place_booth.rst``
(b to d), ``2026-12-24_place_e.rst`` (e).
