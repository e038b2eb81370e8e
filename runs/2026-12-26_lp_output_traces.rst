==================================================
Release 1.2 output traces against release 1.1
==================================================

Release 1.2 must give the outputs of release 1.1 in every cycle. ``make
lp-output-traces`` (``lp/compare_outputs.sh``) simulates the release 1.1
synthesis and a release 1.2 netlist in Verilator, under the trace bench and
under each of the twelve runs of the sign-off bench, with cells modelled
from the slow Liberty as in the kit-to-kit trace comparison. A monitor
(``lp/output_monitor.sv``) is bound into ``xpic_rls`` beside the locked
bench. It records ``tap_valid``, ``tap_last``, ``tap_data`` and
``scan_out`` at every rising edge of ``clk_core``, and ``apb_ready``,
``apb_slverr`` and ``apb_rdata`` at every rising edge of ``clk_apb``, each
as it stood just before the edge. Both benches hold ``scan_mode``,
``scan_en`` and ``scan_in`` at 0. A run passes when both traces are equal
to the end, both netlists reach the bench's end, and the sign-off bench
prints ``BENCH PASS``.

The release 1.2 layout did not exist yet, so the check was first run with
run ``zr``'s release 1.1 layout netlist as the candidate. Two release 1.2
syntheses followed (``make lp-sources lp-synth``, ``FLOW_CORES=2``). The
first is of the sources on main at commit 28f9b5e, which hold no release
1.2 RTL change yet, so it differs from release 1.1 only by
``lp/config.mk``. The second applied the RTL patch of commit 88cbb34 (14
clock gates, 72 in all against 58) to the copy for this run only. Every
run used two jobs (``OUTPUTS_JOBS=2``).

1 Results
=========

Each candidate below was compared with run ``zr``'s release 1.1 synthesis.

::

    ===============================  =====  =======  ==========  ========
    Candidate                        Runs   Verdict  Builds (s)  Runs (s)
    ===============================  =====  =======  ==========  ========
    Release 1.1 layout netlist (zr)  13/13  PASS     210         136
    Release 1.2 synthesis, main      13/13  PASS     166         64
    Release 1.2 synthesis, 88cbb34   13/13  PASS     164         62
    ===============================  =====  =======  ==========  ========

The build time is that of the candidate's two models, since the reference
models are built once and kept. Building all four took 340 s. The layout
netlist, which adds the clock tree, the scan chains and the repair
buffers, simulates about 3.5 times slower than a synthesis netlist. Its
longest run,
``test=outage``, takes 82 s, and the runs start longest first. The whole
comparison against a new layout netlist took 5 min 47 s on two cores.

Each run passed with the cycle counts below, the same for every candidate.

::

    ================  ========  =======
    Run               clk_core  clk_apb
    ================  ========  =======
    trace             16000     6808
    test=workload     6391      2719
    test=stall        77045     32783
    test=stall,seed=2 77045     32783
    test=config       11639     4952
    test=resets       9768      4156
    test=reset_min    53763     22876
    test=dr7          4901      2085
    test=dr9          12411     5281
    test=dr10         3060      1302
    test=extremes     6478      2756
    test=outage       162948    69334
    test=saturation   8525      3627
    ================  ========  =======

2 Faults
========

``make lp-output-traces-selftest`` inverts ``tap_data[0]`` at the port of a
copy of the candidate (``lp/faults/invert_output.sh``) and names a missing
candidate. With the release 1.1 layout netlist as the candidate, all 13
runs failed from the first cycle and the missing netlist failed before any
build (4 min 9 s in all).

::

    FAIL  trace  cycles differ, first: 0 tap_data 0000000000000000 0000000000000001
    FAIL  test=workload  cycles differ, first: 0 tap_data 0000000000000000 0000000000000001 (inverted bench printed no BENCH PASS)
    FAIL  candidate  netlist build/lp_traces/selftest/missing.v is missing

A real change of function was tried as well, with run ``z``'s release 1.0
synthesis as the candidate. Six runs failed and seven passed.

::

    FAIL  trace  cycles differ, first: 118 apb_rdata 58500101 58500100
    FAIL  test=stall  cycles differ, first: 8000 tap_valid 1 0 (release10 bench printed no BENCH PASS)
    FAIL  test=config  cycles differ, first: 14 apb_rdata 58500101 58500100 (release10 bench printed no BENCH PASS)
    PASS  test=outage  232282 cycles equal (clk_core 162948, clk_apb 69334)

The version field of ``ID`` and the send loads of the ``stall`` runs tell
the releases apart. The runs ``workload``, ``dr7``, ``dr9``, ``dr10``,
``extremes``, ``outage`` and ``saturation`` give equal outputs on both, so
none of them shows a change of ``SEND`` alone. In ``outage`` the updates'
own loads serve every ``SEND``, so no send load appears.

A run cut by its time limit was also tried (``OUTPUTS_RUN_SECONDS=3``).
Each run that did not reach its end failed with ``run did not finish``.

3 Not covered
=============

The comparison runs at one clock ratio (8.51 ns and 20 ns), from an
all-zero start, in two-state, zero-delay simulation. Hold, glitches on
gated clocks and undefined values cannot show here. Timing is left to the
sign-off's timing checks, random starts to its ``gatesim`` check and
undefined values to the four-state reset check. Scan shift is not driven,
and the scan chains are checked by ``make scan-check``. Where the benches
never make an output depend on a register, a change of that register
cannot show either. The release 1.2 layout netlist itself has not been
compared yet.
