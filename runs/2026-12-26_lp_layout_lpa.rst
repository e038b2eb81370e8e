===================================================
Run lpa: first release 1.2 layout and its sign-off
===================================================

Run ``lpa`` is the first layout of release 1.2: the release 1.0 stages on
the release 1.2 sources (``lp/rtl.patch``) with ``lp/config.mk``, at 4
threads, through the release 1.0 ECO. It was placed at commit ef66b52, and
its tree step and everything after it ran again at commit 980a949 with the
bounded clock resize (``runs/2026-12-26_lp_clock_trial.rst``), by ``make
FLOW_VARIANT=lp FLOW_OUT=build/xpic_rls_lp FLOW_CONFIG=lp/config.mk
FLOW_CONFIG_FILES="lp/config.mk flow/config.mk" eco``. The power recovery
step (``lp/eco_power.tcl``) was not run, so the ECO's result was signed off
as ``build/xpic_rls_lp/final.*``. ``signoff run signoff/xpic_rls_lp.toml``
and the release 1.2 own checks then ran at commit 08b6de4.

1 Layout
========

The tree step kept 43 of 1,941 ``clk_core`` buffers at ``buf_16``
(683 ``buf_2``, 902 ``buf_4``, 313 ``buf_8``). Global routing ended with no
overflow and -0.18 ns of setup (release 1.0: -0.28 ns). Detailed routing
took 2,715 s and ended with 0 violations and 0 antenna violations. The ECO
inserted 289 cells and resized 80, and its timing on extracted parasitics
went as follows::

    mode   corner check      worst      total endpoints
    func   slow   setup     -0.667     -4.003        15     (before)
    func   fast   hold      -0.050     -0.630        44     (before)
    func   slow   setup      0.055      0.000         0     (after)
    func   fast   hold       0.042      0.000         0     (after)

2 Sign-off
==========

The run ended ``SIGNOFF FAIL xpic_rls_lp (not signed off): 28 passed;
failed: electrical, rebuilt, record`` in 42 min. Power, with the goal of
at most 68.3 mW, passed.

=========================  ==================  ==================
Figure                     Release 1.1 (zr)    Release 1.2 (lpa)
=========================  ==================  ==================
Power                      85.42 mW            60.98 mW
Clock group                32.41 mW            11.93 mW
Sequential group           29.00 mW            25.28 mW
Combinational group        15.72 mW            15.48 mW
SRAMs                      8.29 mW             8.29 mW
Setup, slow                +0.055 ns           +0.055 ns
Hold, fast                 +0.030 ns           +0.042 ns
Wire                       4,473,915 um        4,393,904 um
Update interval            291 cycles          291 cycles, also with ``SEND``
Mutants, all and control   96.7% / 80%         90.0% / 80%
Synthesized cells          68,130              66,571
=========================  ==================  ==================

Power fell by 24.44 mW, 28.6%. The failures:

- ``electrical``: the slew at ``u_history/u_ram0/u_macro/A_MEN`` is
  1.003 ns at slow against 0.595 ns (0.592 against 0.476 at typical). The
  net is driven by one ``sg13g2_buf_1`` (``wire33115``) over about 700 um to
  both history SRAMs' enable logic.
- ``rebuilt`` and ``record``: ``views/lp/`` and release 1.2's rows of
  ``runs/signoff.csv`` do not exist yet, since no release 1.2 layout has
  passed.
- The sign-off's ``clock_skew_ns`` figure reads 0.888 ns, against 0.469 ns
  for release 1.1, although its ``clocks`` check passed. The own clock
  check, which holds skew to 0.6 ns, could not measure the tree: the clock
  buffer ``clkbuf_7_37_0_clk_core_regs`` drives a net with no load, and the
  check fails on a clock net without parasitics. Skew is therefore taken as
  over its limit until the tree is fixed and measured.

Every other own check passed: pin order (325 pins, equal to release 1.0),
outline (51.69%), TopMetal2, 9 cycles a vectoring column, scan shift
(8 chains, 7,881 flops, 0 mismatches), four-state reset, the sky130
reference bench and traces (25,998 cycles identical), the memory map (6
memories and 72 gates in both kits) and the output traces, equal to the
release 1.1 synthesis in the trace bench and all 12 sign-off bench runs.

3 Not done
==========

The power recovery step, the fixes above, ``make signoff`` of all three
releases, the hand-off views in ``views/lp/`` and the release run were not
run. The mutant draw of the release 1.2 sources catches 27 of 30 over all
modules (bar 26) with the survivors listed in
``runs/2026-12-26_lp_registers.rst``.
