# Fernier-XPIC RLS adaptation engine

`xpic_rls` is the 4x2 RLS adaptation engine of a diversity cross-polarization
interference canceller, for the modem ASIC of a split-mount microwave backhaul
radio. It keeps four complex 12-bit sample streams 512 symbols deep, forms the
16-tap joint regressor for each decision, updates a 136-entry inverse-QR factor
by column rotations on two rotation cells, and sends 32 complex 16-bit weights
to the XPIC filter after every update. This repository holds the second-source
port to IHP SG13G2 at 117.5 MHz, its 125 MHz grade (release 1.5), and a
sky130 reference build of the same RTL.

![Release 1.5 layout, run ln](runs/fast_final.png)

**Status: releases 1.0 to 1.4 signed off at 117.5 MHz, and release 1.5 (125 MHz) signed off on run ln: `SIGNOFF PASS xpic_rls_fast: 29 passed` at commit 968f17a (setup +0.032 ns at slow, hold +0.030 ns at fast, 64.80 mW), all 15 own checks passing. Its release run (`--release`) at commit e0a2c27 ended `SIGNOFF PASS xpic_rls_fast: 31 passed`, with all 17 planted faults caught.**

Release 1.5 is the 125 MHz grade of release 1.4: the same function with
`clk_core` at 8.0 ns at the slow corner, laid out again in the outline,
pins and pin order of release 1.0. It fixes the crossing erratum
(interface, sections 6.1 and 8; plan, section 11) and two rules of the
interface specification (`fast/rtl_rules.patch`): a decision is selected
when the decimation count is at least the `DECIM` of that decision
(section 3.2), and every configuration write made during a core reset is
in the first set that the core takes after it (section 6.1). `ID` reads
`0x58500105`, and every latency in cycles is release 1.4's. The release 1.5
bench passes its 12 runs with tests of both rules in the `config` and
`resets` runs, which fail on the sources without the rules patch, and
`make fast-units` runs the unit benches on the release 1.5 sources.

The release 1.5 layout is run ln (`runs/2026-12-28_fast_mend_ln.rst`, with
the stages before the mend in `runs/2026-12-28_fast_layout_lm.rst`):
`make fast-layout` at 8 threads, the release 1.3 flow at 8.0 ns with the
flow constraints of `fast/constraints/`, then a mend step
(`fast/fix_config.mk`). The mend buffers one gain-update driver of rotation
cell 1 and moves the clock pin of one of its row registers to an earlier
tree net. It sizes the driver of one SRAM address pin for its slew limit
and routes one spare tie net again. It also moves the tree buffer of eight
tap-load leaves below the bank A SRAM of rotation cell 1, whose nets had
run around the SRAM. `signoff run signoff/xpic_rls_fast.toml --record` on
it, at commit 968f17a, ended `SIGNOFF PASS xpic_rls_fast: 29 passed` in 45
min: setup +0.032 ns at slow, hold +0.030 ns at fast, 64.80 mW at 125 MHz
against the goal of 72.6 mW. That run was made in a clone outside the
project folder, where the lock check does not apply. `signoff run --only
lock` on the same configuration passes in the project folder. `make
fast-own-checks` on the same database passed all 15 checks. Among them are
the clock tree (1.982 to 2.469 ns at slow, 2.593 ns with the late derate,
skew 0.488 ns), the sky130 reference build (all 12 runs of the bench at 80
MHz, traces identical over 25,998 cycles) and the output comparison (all 12
runs, no set accepted after a race). `signoff run
signoff/xpic_rls_fast.toml --release` at commit e0a2c27, in the same
clone, ended `SIGNOFF PASS xpic_rls_fast: 31 passed` in 40 min, with all
17 planted faults of the own checks caught and record passing 18 of 18.
The targets column of release 1.5
below is run ln's, the paths at 8.0 ns that decided the flow are in run ga
(`runs/2026-12-27_fast_paths_ga.rst`), and the pictures
`runs/fast_final.png` and `runs/fast_final_clocks.png` are run ln's. The
layout of the sources before the rules patch, run gb
(`runs/2026-12-27_fast_layout_gb.rst`), is rebuilt by `make fast-layout`
at commit 9641f2a with the mend list of that commit; the present flow does
not need it.

The releases at 117.5 MHz are described below.

Release 1.3 is the tape-out base: release 1.2 laid out again with 48 spare
cell groups and a version field of 16 tie cells that metal alone can set
(plan, section 12). Release 1.4 adds `CTRL.FREEZE` (interface, section 4.2)
as a change in metal only on the release 1.3 layout, made of spare cells.

Release 1.3 is the layout of run sa (`runs/2026-12-27_spare_layout_sa.rst`),
built by `make spare-layout` at 8 threads with a second ECO pass and a mend
step after the release 1.2 flow. `signoff run
signoff/xpic_rls_spare.toml --record` on it, at commit 37bb1fc, ended
`SIGNOFF PASS xpic_rls_spare: 30 passed` (setup +0.167 ns at slow, hold
+0.055 ns at fast, 60.50 mW against the goal of 68.3 mW). Its release run,
`signoff run signoff/xpic_rls_spare.toml --release` at commit 1783bff,
ended `SIGNOFF PASS xpic_rls_spare: 32 passed` in 83 min, with all 17
planted faults of the own checks caught and record passing 17 of 17. Its
own checks all passed: 48 complete spare groups, the outline at 52.27%, the
clock tree (2.603 ns of insertion with the late derate and 0.483 ns of skew
at slow), scan shift through 7,881 flops with the 96 spare flops exempt,
and the release 1.2 checks. Pictures of the mended layout:
`runs/spare_final.png`, `runs/spare_final_clocks.png` and
`runs/spare_final_spares.png`.

Release 1.4 is run fb (`runs/2026-12-27_freeze_eco_fa.rst`, sections 5 and
6): `make freeze-final` at 4 threads in metal only on the mended release
1.3 layout, with 12 spare gates and 4 spare flops, two version bits moved to
the other tie, no cell removed, moved or resized, 53 nets routed again and
only the masks from Metal1 to Metal5 with their vias changed
(`runs/freeze_patch.png`). `signoff run signoff/xpic_rls_freeze.toml
--record` at commit 1783bff ended `SIGNOFF PASS xpic_rls_freeze: 31 passed`
(setup +0.167 ns, hold +0.055 ns, 60.51 mW, base layers, pins, pin order,
outline, TopVia1 and TopMetal1 unchanged). Its release run at commit 8962761
ended `SIGNOFF PASS xpic_rls_freeze: 33 passed` in 73 min, with all 20
planted faults caught and record passing 18 of 18. Its 14 own checks
(`make freeze-own-checks` at commit 8962761) all passed: the clock tree
with its 2 new `clk_core` sinks at 2.170 and 2.321 ns, scan shift through
7,885 flops with 92 spare flops exempt, 48 complete spare groups, all 12
runs of the release 1.4 bench on the sky130 netlist, and the output traces
equal to the release 1.1 synthesis apart from the `ID` reads. The ECO made
again by
`make freeze-eco-run` in a separate clone gave the same database and
netlist byte for byte. Its first ECO, run fa on the layout before the mend
step, failed Metal2 spacing and fanout; run fb's scripts fixed both.

Run sc (`runs/2026-12-27_signoff_sc.rst`) is `make signoff
SIGNOFF_ARGS=--record` at commit 7794607 in a clean clone with an empty
linked build folder and an empty home folder, at the default thread counts
(8 for release 1.3, 4 for release 1.4). It ended with status 0 after 272
min: the release 1.3 layout in 144 min, `SIGNOFF PASS xpic_rls_spare: 30
passed` and `SIGNOFF PASS xpic_rls_freeze: 31 passed`, `rebuilt` passing
against the committed views of both, and all 14 own checks of each release
passing. Both published databases and netlists are identical byte for byte
to runs sa and fb, and `runs/signoff.csv` was unchanged by the two
`--record` runs. It shared the machine with run ad at `nice -n 19`; its
time on an idle machine was not measured.

Run sb (`runs/2026-12-27_signoff_sb.rst`) is `make signoff` at commit
1783bff in a clean clone with an empty linked build folder and an empty
home folder. Its first part stopped after 3 min: under the parallel make,
ORFS's floorplan rule looked for `2_1_floorplan.sdc` before the step that
writes it had run. Commit 8962761 runs that layout in a serial sub-make;
the fault was reproduced with `make -j 3 spare-layout` and is gone with the
fix, up to placement. The rest of run sb went on: the release 1.4 branch
built the release 1.3 layout in 187 min, and its `final.odb`, `final.v` and
`final.sdc` are identical byte for byte to run sa's (the GDS apart from its
dates). The release 1.3 sign-off steps, which had run before the layout
existed, were started again by hand on it: `SIGNOFF PASS xpic_rls_spare:
30 passed`, with `rebuilt` passing against the committed views and the
figures equal to run sa's, and all 14 own checks passing. The release 1.4
ECO of the make gave a database and netlist identical byte for byte to run
fb's, and its sign-off ended `SIGNOFF PASS xpic_rls_freeze: 31 passed` at
13:33, 313 min after the start. Its own checks were stopped unfinished at
13:45, so that nothing else ran beside the landing's CI.

Release 1.2 was built again from an empty build folder by `make
signoff-lp` at commit e5986ec (run lpc, `runs/2026-12-27_lp_clean_lpc.rst`):
SIGNOFF PASS with 31 checks, and its final netlist and database identical
byte for byte to run lpb's.

Releases 1.0, 1.1 and 1.2 were signed off by one `make signoff` at commit
7c9f72d (run ac, `runs/2026-12-26_signoff_ac.rst`), now `make
signoff-releases`: SIGNOFF PASS for `signoff/xpic_rls.toml` with 31 checks,
`signoff/xpic_rls_resend.toml` with 32 and `signoff/xpic_rls_lp.toml` with
31, with every own check passing. The flow scripts that they read have
since gained settings whose defaults keep their behaviour (`scan_replace.tcl`,
`scan_stitch.tcl`, `check_placed.tcl`, `check_floorplan.tcl`,
`parasitics.tcl`, `save_image.tcl`, `lp/eco_power.tcl`). With them, `make
signoff-releases` at commit 7794607 (run ad, `runs/2026-12-27_signoff_sc.rst`,
section 2) ended with status 0 in the project's working build folder, at
4 threads and `nice -n 19`: `SIGNOFF PASS` for `xpic_rls` (31 checks),
`xpic_rls_resend` (32) and `xpic_rls_lp` (31), with `rebuilt` and `record`
passing on each and every own check passing. It kept the stages of an
earlier, stopped run of the same inputs: the release 1.0 layout and ECO
rebuilt from synthesis, and the release 1.2 stages to global routing. The
release 1.2 netlist and database it published are identical to runs lpb
and lpc.

Release 1.2 lays the release 1.1 function out again for power (plan,
section 10). Its sign-off at commit 719c2be (run lpb,
`runs/2026-12-26_lp_layout_lpb.rst`) ended SIGNOFF PASS for
`signoff/xpic_rls_lp.toml` with 30 checks and every own check passing.
It draws 60.91 mW, 28.7% below release 1.1's 85.42 mW and under the goal of
68.3 mW, with setup +0.113 ns and hold +0.048 ns, and its output traces
equal release 1.1's. `signoff run signoff/xpic_rls_lp.toml --release` at
commit 719c2be, with the `runs/signoff.csv` that run lpb recorded, ended
SIGNOFF PASS with 32 checks in 27 min: all 13 planted faults caught and
record passing 17 of 17. The pictures of its layout and clock wiring are
`runs/lp_final.png` and `runs/lp_final_clocks.png`.

Release 1.1 adds
`CTRL.SEND`, with which software asks for the current weight set to be sent
to the XPIC filter again (interface, section 4.1), and is built as an ECO on
the routed release 1.0 layout (plan, section 9). One `make signoff` (run zr,
at commit f48396c, record `runs/2026-12-26_eco_resend_zr.rst`) ended SIGNOFF
PASS for both configurations, `signoff/xpic_rls.toml` with 30 checks and
`signoff/xpic_rls_resend.toml` with 31, and every own check of both passed.
It ran in the build folder of run z, whose release 1.0 stages it kept,
because none of their inputs had changed. The ECO added 102 cells and
removed 9 in the west end of the middle band (`runs/resend_patch.png`).
`signoff run signoff/xpic_rls_resend.toml --release` at commit f48396c, with
the `runs/signoff.csv` that this run recorded, ended SIGNOFF PASS with 33
checks, all 12 planted faults of the own checks caught.

Run ab shows that both releases rebuild from committed files: `make
signoff` from a clean checkout of commit 165125f, with an empty build folder
and the default thread count, ended SIGNOFF PASS for both configurations in
230 min, with every own check passing, the figures of runs z and zr and
identical final netlists (`runs/2026-12-26_signoff_ab.rst`).

Release 1.0 is the layout of run z (`runs/2026-12-25_signoff_z.rst`,
`doc/release_notes.rst`), and its release run at commit 396fa53 ended
SIGNOFF PASS with 32 checks. Its figures in run zr equal run z's. One own
target stays open in `signoff/pending`: about 10% of each rotation cell's
logic lies outside its planned region, since the flow keeps the global
placer's result (plan section 7.3). It is not a check of the sign-off.

The block is about twice the size that the statement of work estimated
(`runs/2026-12-24_synth_first.rst`). Two rotation cells are the planned
count, and one cell would need 483 cycles an update, more than the 460
allowed for it.

## Targets and results

Release 1.5 figures come from run ln's sign-off at commit 968f17a
(`--record`) and `make fast-own-checks` on the same database and sources.
Release 1.0 figures come from run z, release 1.1 figures from run zr and
release 1.2 figures from run lpb: the full sign-off run of each
configuration (`--record`), and their own checks (`make own-checks`, `make
scan-check`, `make ref-checks`, `make resend-own-checks`, `make
lp-own-checks`). Release 1.3 figures come from run sa's sign-off of its
mended layout at commit 37bb1fc and `make spare-own-checks`, and release 1.4
figures from run fb's sign-off at commit 1783bff (`--record`) and `make
freeze-own-checks` on the same database at commit 8962761.

| Target | Specification | Release 1.0, run z | Release 1.1, run zr | Release 1.2, run lpb | Release 1.3, run sa | Release 1.4, run fb | Release 1.5 (125 MHz), run ln | Check |
|---|---|---|---|---|---|---|---|---|
| Update interval, two cells | at most 320 cycles | 291 cycles | 291 cycles, also with `SEND` in every cycle | 291 cycles, also with `SEND` | 291 cycles, also with `SEND` | 291 cycles, also with `SEND`, and with `FREEZE` at 1 | 291 cycles at 8.0 ns, also with `SEND`, and with `FREEZE` at 1 | sign-off bench |
| Vectoring step | at most 11 cycles a column | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | `scripts/check_vectoring_cycles.sh` |
| Synthesized cells | about 33,000 (netlist ceiling 99,000) | 68,018 in all, 64,584 logic cells | 68,130 in all, 64,688 logic cells | 66,571 in all, 62,888 logic cells | 66,589 in all, 62,889 logic cells | 66,480 in all, 62,779 logic cells | 66,458 in all, 62,791 logic cells | sign-off `size` |
| Starting utilization, aspect | 52%, 1.5:1 | 52.19%, 1.4991 (core 2124.96 x 1417.50 um) | unchanged (sign-off `frozen`: outline kept) | 51.69%, 1.4991 (same core) | 52.27%, 1.4991 (same core, 48 spare groups) | release 1.3's (sign-off `frozen`: base layers kept) | 52.24%, 1.4991 (same core, 48 spare groups) | `scripts/check_outline.tcl` |
| Setup, slow / typical / fast, func | slack at least 0 | +0.050 / +2.179 / +2.940 ns | +0.055 / +2.177 / +2.940 ns | +0.113 / +2.159 / +2.842 ns | +0.167 / +1.957 / +2.744 ns | +0.167 / +1.957 / +2.744 ns | +0.032 / +1.583 / +2.412 ns at 8.0 ns | sign-off |
| Setup, slow / typical / fast, shift | slack at least 0 | +25.807 / +27.420 / +28.292 ns | +25.709 / +27.330 / +28.223 ns | +25.801 / +27.336 / +28.219 ns | +25.691 / +27.247 / +28.171 ns | +25.691 / +27.247 / +28.171 ns | +25.808 / +27.369 / +28.244 ns | sign-off |
| Hold, slow / typical / fast, func | slack at least 0 | +0.219 / +0.125 / +0.030 ns | +0.219 / +0.125 / +0.030 ns | +0.142 / +0.084 / +0.048 ns | +0.188 / +0.117 / +0.055 ns | +0.188 / +0.117 / +0.055 ns | +0.186 / +0.122 / +0.030 ns | sign-off |
| Hold, slow / typical / fast, shift | slack at least 0 | +0.219 / +0.125 / +0.030 ns | +0.219 / +0.125 / +0.030 ns | +0.142 / +0.084 / +0.048 ns | +0.188 / +0.117 / +0.055 ns | +0.188 / +0.117 / +0.055 ns | +0.186 / +0.122 / +0.030 ns | sign-off |
| Core clock insertion, slow | at most 2.7 ns | 1.733 to 2.203 ns, 2.313 ns with the late derate | 1.734 to 2.203 ns, 2.313 ns with the late derate | 1.999 to 2.477 ns, 2.601 ns with the late derate | 1.997 to 2.479 ns, 2.603 ns with the late derate | 1.997 to 2.479 ns, 2.603 ns with the late derate; 2 new sinks at 2.170 and 2.321 ns | 1.982 to 2.469 ns, 2.593 ns with the late derate | `scripts/check_clock_tree.tcl` |
| Core clock skew, slow | at most 0.6 ns | 0.470 ns over flops and SRAMs (typical 0.343, fast 0.276) | 0.469 ns (typical 0.343, fast 0.276) | 0.478 ns (typical 0.358, fast 0.294) | 0.483 ns (typical 0.357, fast 0.290) | 0.483 ns (typical 0.357, fast 0.290) | 0.488 ns (typical 0.323, fast 0.249) | `scripts/check_clock_tree.tcl` |
| Clock pin slew | at most 150 ps | 123 ps | 123 ps | 130 ps | 119 ps | 119 ps | 130 ps | sign-off `clocks` |
| Scan shift, 8 chains | every bit through | 7,875 flops, 0 mismatches | 7,881 flops, 0 mismatches | 7,881 flops, 0 mismatches | 7,881 flops, 0 mismatches, 96 spare flops exempt | 7,885 flops, 0 mismatches, 92 spare flops exempt | 7,887 flops, 0 mismatches, 96 spare flops exempt | `scripts/scan_shift_check.sh` |
| TopMetal2 shapes | none | none | none | none | none | none | none | `scripts/check_topmetal2.py` |
| Routing violations | none | none (4.46 m of wire) | none (4.47 m of wire) | none (4.39 m of wire) | none (4.38 m of wire) | none (4.38 m of wire) | none (4.44 m of wire) | sign-off |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | sign-off |
| DRC | clean | clean, SRAMs as black boxes, density not checked | clean, SRAMs as black boxes, density not checked | clean, SRAMs as black boxes, density not checked | clean, SRAMs as black boxes, density not checked | clean, SRAMs as black boxes, density not checked | clean, SRAMs as black boxes, density not checked | sign-off |
| Static IR drop | 3% per rail | 0.096% (1.15 mV), TopMetal1 pins as ideal supplies | 0.096% (1.15 mV) | 0.083% (1.00 mV) | 0.070% (0.84 mV) | 0.070% (0.84 mV) | 0.067% (0.80 mV) | sign-off |
| Power | recorded | 85.36 mW, from the testbench activity without glitches | 85.42 mW | 60.91 mW (goal at most 68.3 mW) | 60.50 mW (goal at most 68.3 mW) | 60.51 mW | 64.80 mW at 125 MHz (goal at most 72.6 mW) | sign-off |
| Line and branch coverage | 90% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | sign-off |
| Mutants caught | 85% all, 70% control | 96.7% / 80% | 96.7% / 80% | 90.0% / 80% | 90.0% / 80% | 90.0% / 80% | 93.3% / 75% | sign-off |
| sky130 reference, 80 MHz | synthesizes, passes the bench | 51,228 cells, all 12 runs pass | 51,433 cells, all 12 runs of the release 1.1 bench pass | all 12 runs of the bench pass | all 12 runs of the bench pass | all 12 runs of the release 1.4 bench pass, `freeze` included | all 12 runs of the release 1.5 bench pass | `make ref-checks` |
| sky130 and IHP traces | identical | 25,998 cycles identical | 25,998 cycles identical | 25,998 cycles identical; outputs equal to the release 1.1 synthesis in 13 runs | 25,998 cycles identical; outputs equal to the release 1.1 synthesis in 13 runs | identical; outputs equal to the release 1.1 synthesis in 13 runs, ID reads aside | 25,998 cycles identical; tap-load sets and acted-on reads equal to the synthesis without the timing patch in 12 runs | `make ref-checks` |
| Four-state reset | no unknown control output | 854 core and 362 APB cycles | 854 core and 362 APB cycles | 854 core and 362 APB cycles | 854 core and 362 APB cycles | 854 core and 362 APB cycles | 854 core and 362 APB cycles | `make ref-checks` |
| Memory and clock gate map | every memory and gate, both kits | 6 memories, 58 gates, both netlists agree | 6 memories, 58 gates, both netlists agree | 6 memories, 72 gates, both netlists agree | 6 memories, 72 gates, version field 0x0101, both netlists agree | 6 memories, 72 gates, version field 0x0104, both netlists agree | 6 memories, 72 gates, version field 0x0105, both netlists agree | `make ref-memory-map` |
| Pin order | unchanged from release 1.0 | | 325 pins, equal to release 1.0 | 325 pins, equal to release 1.0 | 325 pins, equal to release 1.0 | 325 pins, equal to release 1.0 | 325 pins, equal to release 1.0 | `make resend-handoff`, sign-off `frozen` |
| ECO cells added, removed, resized | at most 150, 20 (own goals) | | 102, 9, 0 |  |  | no cell removed, resized or moved; 12 spare gates and 4 spare flops used; sign-off `frozen` counts 1 cell added, the group `tiehi` that now holds the held `FREEZE` flop's reset | | sign-off `frozen`, `goals` |
| ECO nets rerouted | at most 300 (own goal) | | 213 |  |  | 53 | | sign-off `frozen`, `goals` |

Timing through the SRAMs rests on the kit's Liberty views of them (slow,
typical and fast), and LVS takes them as black boxes, so figures at the SRAM
pins are estimates from those views.

## Tools

The project needs the installed `signoff` command (the sign-off of record:
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 and sky130 kits in
`$PDK_ROOT`. `scripts/install_tools.sh` installs the Debian and Python
packages and stops on a missing tool.

## Use

| Command | What it does |
|---|---|
| `make model` | reference model tests |
| `make units` | unit testbenches |
| `make bench` | `signoff run signoff/xpic_rls.toml --only lock,design,bench` |
| `make place` | ORFS synthesis, floorplan, grid, scan and placement into `build/xpic_rls/` |
| `make cts`, `make grt` | clock tree with its repair; global routing with its repair, then the check that no signal net crosses an SRAM |
| `make finish` | detailed routing, fill, final report and GDS of the routed design |
| `make eco` (or `make final`) | on the routed database with extracted parasitics at slow, typical and fast: clock pins with detour edges moved to nearby buffers, a buffer for clock pins with slow edges, setup repair by sizing, slew and capacitance repair, hold repair, incremental routing; published as `build/xpic_rls/final.*` |
| `make handoff` | GDS, LEF, netlist, Liberty by mode and corner, SPEF at maximum and minimum RC and SDC by mode into `build/handoff/`, each read back |
| `make signoff` | release 1.5 from committed files: `make fast-layout` in a serial sub-make beside `make fast-base-synth`, then `make fast-signoff-steps` (`make fast-handoff`, `make fast-signoff-run`, `make fast-own-checks`) |
| `make signoff-spare-freeze` | releases 1.3 and 1.4 as run sc did: `make spare-layout` in a serial sub-make beside the release 1.1 and 1.4 syntheses, then side by side `make spare-signoff-steps` and `make freeze-signoff` (run sc: 272 min from an empty build folder) |
| `make signoff-releases` | releases 1.0, 1.1 and 1.2 as run ac did: `make eco`, then side by side `make signoff-base` (`make handoff`, the full `signoff run` in both modes, `make own-checks`, `make scan-check` and `make ref-checks`), `make signoff-resend` and `make lp-final` (in a serial sub-make), then the release 1.2 sign-off steps of `make signoff-lp` |
| `make eco-resend` | release 1.1 on the release 1.0 layout: the patched sources, their synthesis, the proof of the changed registers, their cones and the ECO (`eco/resend/`, plan section 9); published as `build/xpic_rls_resend/final.*` |
| `make signoff-resend` | release 1.1 alone: `make eco-resend`, `make resend-handoff`, `make resend-signoff-run` and `make resend-own-checks` |
| `make resend-handoff` | the hand-off views of the ECO database into `build/handoff_resend/`, each read back, and its pin order compared with `doc/pin_order.inc` |
| `make resend-handoff-commit` | the 1.1 LEF, Liberty and pin order into `views/resend/` |
| `make resend-signoff-run` | `signoff run signoff/xpic_rls_resend.toml` into `build/signoff/resend/` |
| `make resend-own-checks` | the own checks of `make own-checks`, `make scan-check` and `make ref-checks` on the ECO database and the patched sources, with the pin order comparison, into `build/xpic_rls_resend/own_checks.txt` |
| `make resend-scan-check`, `make resend-ref-checks` | the scan shift on the ECO netlist; the sky130 reference checks of the patched sources |
| `make ref-checks` | sky130 reference synthesis, bench on its netlist, trace comparison, wrapper check, four-state reset check, memory map check |
| `make memory-map` | the memory and clock gate tables of the memory map, from both synthesized netlists |
| `signoff run signoff/xpic_rls.toml --release` | every check, and the planted faults of the own checks (`[[fault]]`, inputs in `tests/cases/faults/`), each of which its check must fail |
| `signoff run signoff/xpic_rls_resend.toml --release` | the same for release 1.1, with the faults planted in the ECO database and the patched sources |
| `make lp-sources` | the release 1.2 sources: those of release 1.0 with the release 1.1 patches and the patches of `lp/`, in `build/xpic_rls_lp/src` |
| `make lp-vectors`, `make lp-bench`, `make lp-mutants` | the release 1.2 vectors compared with those of the release 1.1 copy, which the bench reads; then the sign-off function checks of `signoff/xpic_rls_lp.toml` |
| `make lp-synth`, `make lp-floorplan`, `make lp-place`, `make lp-cts`, `make lp-grt`, `make lp-route`, `make lp-finish`, `make lp-eco` | the release 1.0 stages on the release 1.2 sources with the settings of `lp/config.mk`, in the ORFS variant `lp`, published in `build/xpic_rls_lp/` (the ECO's result in `build/xpic_rls_lp/eco/`) |
| `make lp-clock-balance` | the `clk_core` buffers of the routed release 1.2 design resized on its extracted wires until every register clock pin arrives between 1.98 and 2.48 ns at slow, and their nets routed again (`lp/clock_balance.tcl`, variant `lp_balance`); `make lp-eco` reads its result |
| `make lp-power-recovery` (or `make lp-final`) | the step after the ECO, on its extracted wires (`lp/eco_power.tcl`): buffers without loads removed, drivers of nets over a slew or capacitance limit sized up, hold repaired, cells with slack downsized, the changed nets routed again; published as `build/xpic_rls_lp/final.*` |
| `make lp-final-image` | the layout and clock pictures of the release 1.2 layout into `build/xpic_rls_lp/` |
| `make signoff-lp` | release 1.2 alone: `make lp-final` and the release 1.1 synthesis, then `make lp-handoff`, `make lp-signoff-run` and `make lp-own-checks` |
| `make lp-handoff`, `make lp-handoff-commit` | the hand-off views of release 1.2 into `build/handoff_lp/`, with the pin order compared with `doc/pin_order.inc`; their LEF, Liberty and pin order into `views/lp/` |
| `make lp-own-checks` | the own checks of release 1.0 on the release 1.2 database, floorplan and sources, with the pin order and the output trace comparison against the release 1.1 synthesis, into `build/xpic_rls_lp/own_checks.txt` |
| `make lp-memory-map`, `make lp-ref-memory-map` | `doc/memory_map_lp.rst` from both release 1.2 netlists, and its check |
| `signoff run signoff/xpic_rls_lp.toml --release` | the same for release 1.2, with the faults planted in its database and sources |
| `make spare-sources`, `make spare-synth`, `make spare-place` ... `make spare-final` | every `lp-*` stage of release 1.2 on the release 1.3 sources (patches of releases 1.1, 1.2 and 1.3) with `spare/config.mk`, in the ORFS variant `spare` at 8 threads, published in `build/xpic_rls_spare/` |
| `make spare-timing-fix`, `make spare-mend` (or `make spare-layout`) | a second pass of the ECO script on the power-recovered layout with a setup margin of 0.20 ns (variant `spare_fix`), then the cells and nets named in `spare/fix_config.mk` sized and routed again (variant `spare_mend`); published as `build/xpic_rls_spare/final.*` |
| `make spare-final-images` | layout, clock and spare-group pictures of the release 1.3 layout |
| `make signoff-spare` | release 1.3 alone: `make spare-layout` and the release 1.1 synthesis, then `make spare-handoff`, `make spare-signoff-run` and `make spare-own-checks` (the release 1.2 own checks and the spare-group count) |
| `make freeze-sources`, `make freeze-synth`, `make freeze-bench`, `make freeze-mutants` | the release 1.4 sources (patches of releases 1.1, 1.2, 1.3 and 1.4), their synthesis with the release 1.3 settings, and the sign-off function checks of `signoff/xpic_rls_freeze.toml` |
| `make freeze-eco` (or `make freeze-final`) | the metal-only ECO on the release 1.3 layout (`eco/freeze/`): changed registers proved, their logic mapped to spare cells, the version bits moved to the other tie, changed nets routed with TopVia1 and TopMetal1 held; published as `build/xpic_rls_freeze/final.*` with the mask comparison |
| `make freeze-signoff` | release 1.4 alone: `make freeze-final`, `make freeze-handoff`, `make freeze-signoff-run` and `make freeze-own-checks` |
| `signoff run signoff/xpic_rls_spare.toml --release`, `signoff run signoff/xpic_rls_freeze.toml --release` | the release bars of releases 1.3 and 1.4, with the own checks' faults planted in their databases and sources |
| `make fast-sources`, `make fast-synth`, `make fast-place` ... `make fast-final` | every `lp-*` stage of release 1.2 on the release 1.5 sources (patches of releases 1.1 to 1.4, then `fast/rtl_erratum.patch`, `fast/rtl_rules.patch` and the bench patch) with `fast/config.mk` (core period 8.0 ns, flow constraints of `fast/constraints/`), in the ORFS variant `fast` at 8 threads, published in `build/xpic_rls_fast/` |
| `make fast-paths` | setup endpoints of each unit in slack bands, the worst paths of each unit with their clock arrivals, and the SRAM read paths, at slow after placement and after the tree (`fast/report_paths.tcl`) |
| `make fast-timing-fix`, `make fast-mend` (or `make fast-layout`) | the second ECO pass with a setup margin of 0.20 ns (variant `fast_fix`), then the cells named in `fast/fix_config.mk` sized, buffered or moved and the pins named there moved to other nets, with their nets routed again (variant `fast_mend`); published as `build/xpic_rls_fast/final.*` |
| `make fast-handoff`, `make fast-handoff-commit` | the release 1.5 views into `build/handoff_fast/`, with the pin order compared with release 1.0's and the core period of the functional SDC checked; their LEF, Liberty and pin order into `views/fast/` |
| `make fast-own-checks` | the own checks of release 1.3 on the release 1.5 database and sources, with the output comparison, into `build/xpic_rls_fast/own_checks.txt` |
| `make fast-base-synth`, `make fast-output-traces`, `make fast-output-traces-selftest` | the synthesis of the release 1.4 sources with the erratum and rules patches alone; the comparison of the release 1.5 netlist's tap-load sets and acted-on reads against it (`fast/compare_transfers.py`); its self-test with a one-cycle shift, a dropped load and a missing netlist |
| `make fast-memory-map`, `make fast-ref-memory-map` | `doc/memory_map_fast.rst` from both release 1.5 netlists, and its check |
| `make fast-final-images` | the layout and clock pictures of the release 1.5 layout |
| `signoff run signoff/xpic_rls_fast.toml --release` | the release bars of release 1.5, with the own checks' faults planted in its database and sources |
| `make ci` | the checks of every landing (`.ci/run`) |

The test command of continuous integration is `make ci`. Releases 1.0 to
1.4 are signed off and their sources frozen, so CI checks only the lock for
them. It writes the release 1.5 sources (`make fast-sources`), runs the
sign-off function checks of `signoff/xpic_rls_fast.toml` (lock, design,
bench, coverage, mutants) in the background on 5 cores while `make
fast-place` runs the release 1.5 flow at 8.0 ns to global and detailed
placement on 8 with its placed checks, then the early sign-off on the
release 1.5 placed database and the wrapper and four-state reset checks of
the release 1.5 sources. On a clean checkout at commit 4c5dcf0 with an
empty home folder, on an otherwise idle machine, it printed `ci: 7 passed,
0 failed` in 12 min 28 s (placement 711 s at 8 threads, function checks
288 s within it).
`build/` may be a link to a folder outside the checkout.

## RTL freeze

The RTL is frozen at commit 93c2673. At that commit the ORFS synthesis (Booth multipliers,
Kogge-Stone adders, ABC's buffers removed) gives 1,062,905 um2 of standard
cells, and with the SRAMs' 502,161 um2 the outline at 52% starting
utilization and 1.5:1 is a core of 2124.96 x 1417.50 um inside a die of
2145.12 x 1440.18 um (run e, `runs/2026-12-24_place_e.rst`). The core and
die are fixed at those figures, and the outline is a goal of the locked
limits. Since the freeze, CI runs coverage as well, and each RTL change cites
a report, a review finding or a failing test. One change followed: commit
aac0a47 gives each vectoring multiplier a one-hot select register, because
the coded selects, kept as written once synthesis stopped recoding them,
missed setup by 2.1 ns at placement (run n, `runs/2026-12-25_floorplan_n.rst`).
Commit ce40cce registers the operands of the four vectoring multipliers one
step ahead of each multiply, because the operand selection and the Booth
multiply of multiplier 0 were 0.78 ns short at slow after the ECO of run x.
Every product and the schedule stay as they were: the vectoring unit
testbench is bit-exact at one, two and three cells (9 cycles a column), and
the sign-off bench, coverage and mutants pass on that commit. Placement of
that commit (run za) ends with a worst setup slack of +0.06 ns at slow, where
run x had -0.05 ns. The testbench gained the saturation run at the same
time (below), and the RTL had comment edits only since. Release 1.1 leaves `rtl/`,
`tb/`, `model/` and `tests/` as they are: its changes are the patches in
`eco/resend/`, which `make eco-resend-sources` applies to a copy in the
build folder.

## Mutants that survive

The sign-off draw of commit 08d3a20 leaves five mutants alive (one of 30
over all modules, four of 20 in control logic). Each was traced by hand
through the RTL, and for two of them an assertion of the mutant's extra
condition, added to a scratch copy of the RTL, stayed silent in all 12
testbench runs. None of them was found to change a port, so no test was
added for them. This rests on that reading and is not a proof.

| Mutant | Change | Why no port sees it |
|---|---|---|
| 23 | column sum loaded while the vectoring unit still holds an unaccepted column | the cells and the vectoring unit follow one fixed schedule after `update_start`, in which that case never arises |
| 102 | cell 0's `last_word_valid` toggles on idle cycles | every read that it skips is of the word that the read register already holds, and that bank is not written during an update |
| 105 | `cfg_pending` of the APB crossing inverted | the configuration is sent again and again, so a new write only waits for the transfer in flight, which the interface allows |
| 106 | cell 0's `s1_last` loses its reset | it only clears `updating`, already low after reset, and no update can start before it has passed |
| 107 | `updating` stuck at 1 in cell 0's issue condition | while `updating` is low, `rotation_column[4]` is set, except after reset, when no coefficient is pending |

The saturation run (`+test=saturation`) was added for the sixth survivor of
that draw, the negative clamp of `f` in the vectoring unit, which no earlier
run reached.

The draw of the release 1.5 sources with the rules patch (`signoff run
signoff/xpic_rls_fast.toml --only lock,design,bench,coverage,mutants` at
commit 7e312b2) leaves seven survivors. Six survived earlier draws: 23, 102, 105, 106 and
107 above, numbered 23, 103, 106, 107 and 108 in this draw, and 4 of the
release 1.2 draw (below). The new one, 101, holds `cfg_stale` of the crossing at 0. That
term acknowledges a request that is already high when the core leaves
reset, which happens only when the APB side missed the core reset. The
core shows its reset to the APB side for at least 48 ns, more than two
`clk_apb` cycles, so a reset of the minimum width (interface, section 6.1)
is always seen. A scratch simulation of the whole block, not kept in the
repository, stalled the crossing with the mutant only for `rst_core_n`
pulses of 2 ns or less at 8.0 ns, and never at the legal width over 240
offsets. The bench cannot test a reset that the specification does not
allow, so 101 is listed as equivalent under that rule.

## Documents

The specification is `doc/plan.rst` (arithmetic, schedule, units, floorplan)
with `doc/interface.rst` (ports, registers, decision rules, resets). The review
table is `doc/design_review.rst`, the integration notes `doc/integration.rst`,
and the memory and clock gate map `doc/memory_map.rst`, with those of
releases 1.2 to 1.5 in `doc/memory_map_lp.rst`,
`doc/memory_map_spare.rst`, `doc/memory_map_freeze.rst` and
`doc/memory_map_fast.rst`. The release
notes are `doc/release_notes.rst`. Run records are in `runs/`.

## Open items

Release 1.5 leaves these items open:

- The setup margin is +0.032 ns at slow, and it rests on the mend step.
  The timing fix ended at -0.355 ns with 151 endpoints in rotation cell 1's
  gain update, and a buffer and one clock pin move, named by instance in
  `fast/fix_config.mk`, closed it (`runs/2026-12-28_fast_layout_lm.rst`).
  The clock tree limits at slow rest on the mend's move of one tree buffer
  below an SRAM (`runs/2026-12-28_fast_mend_ln.rst`): without it the
  tap-load registers clock at up to 2.698 ns, 2.833 ns with the late
  derate, and the skew is 0.717 ns. The tree balance step does not see
  that case, since its limit of 1.98 to 2.48 ns was left unmet on those
  registers with only a warning in its log. The names in the mend list
  belong to the netlist that `make fast-layout` builds at 8 threads. A
  change to any layout input, or another thread count, renames the cells,
  and the mend step then stops with `mend: ... is not in the database`
  rather than pass a layout that it did not mend.
- The hold margin at fast is +0.030 ns, on the scan input of a rotation
  cell 0 register in func mode, as in run lm.
- The unit bench of the crossing checks command repeats on the windows of
  interface 6.1 and fails on four planted faults of the crossing, but one
  planted change survives it (a withdrawal that ignores the acknowledge,
  which zero-delay simulation cannot tell apart). The clk_apb period is
  exercised at 20 ns only.
- Mutant 101 of the release 1.5 draw (`cfg_stale` of the crossing held at
  0) survives, and is listed as equivalent under the reset-width rule in
  the section on surviving mutants. With a core reset shorter than that
  rule allows, which the APB side can miss, the crossing acknowledges the
  withdrawn set as stale without queuing its `INIT`, `CLEAR` or `SEND`
  again. That was read from the RTL and not simulated.
- One `make signoff` from an empty build folder has not run to its end for
  release 1.5. Run lm built the layout up to the mend with `make
  fast-layout-serial` in a clean clone with an empty build folder (184 min
  at 8 threads), run ln made the mend step again in that build folder (12
  min), and the hand-off, sign-off and own checks were started by hand
  after it. The 5-hour aim is therefore estimated, not shown.
- The locked testbench equals the project's `tb/xpic_rls_tb.sv`, and the
  release 1.5 bench (that file with the release patches) passes all 12
  runs on the sources with the rules patch. No line of the locked
  testbench that the release 1.5 bench keeps fails on the new rules, but
  the locked testbench and the locked test vectors were not read line by
  line for the old behaviour of `DECIM` or of writes during a core reset.
  The release 1.5 bench reads its own patched copy of the vectors, whose
  config, resets and stall cases differ from the locked ones through the
  release 1.1 vector patch.
- The output comparison with the synthesis without the timing patch
  compares tap-load sets in order at any cycle, and it accepts a differing
  group of sets where the sets agree again after it and the ports show a
  race that the specification leaves free (interface, sections 5.3 and
  6.1). A one-cycle shift of the weight write moves the phase between the
  two clocks, so later sweep points of the bench take the other allowed
  outcome, and an exact comparison cannot pass it. Its self-test shows that
  a real fault inside such a window can pass, and the bench then catches
  it. On run ln's netlist no set was accepted after a race.
- 43 placed cells of run ln lie 200 to 239 um from the centre of a spare
  group, the farthest a port buffer.
- Releases 1.0 to 1.4 keep the crossing erratum and the two rule faults
  that release 1.5 fixes. Their held payload flops load at every `clk_apb`
  edge while the APB reset is low, so a core that captures a set in flight
  can take the reset set, or a mixture of fields on silicon. Their history
  unit and crossing launch are those that the rules patch mends, so a new
  `DECIM` acts one decision late there, and a write made during a core
  reset reaches the core one transfer after an older set. That was read
  from their sources and patches, and not simulated on those releases.
- The constraint files now take the core period from a setting. On the
  published databases of releases 1.0 to 1.4, `signoff run --only
  sdc,slack,record` passed with the same figures; their full sign-off runs
  and views were not run again.

Releases 1.3 and 1.4 leave these items open:

- The time of `make signoff-spare-freeze` (formerly `make signoff`) on an
  idle machine was not measured: run sc took 272 min beside `make
  signoff-releases` at `nice -n 19`. The time of `make signoff-releases`
  from an empty build folder was not measured either: run ad kept stages of
  an earlier, stopped run.
- 30 port buffers and scan-out gates at the south edge lie 200 to 248 um
  from the nearest spare group, inside the clock entry's keep-out.
- The release 1.4 bench holds 12 runs, the sign-off's limit, so it drops
  the second seed of the stall run to make room for the `freeze` run. The
  release 1.5 bench runs both seeds in its stall run.


`signoff/pending` holds one row, the project's own target that every cell
of a rotation unit lies inside its region. Run z places 90.70% and 88.96%
of cells 0 and 1 inside them, because the flow keeps the global placer's
result after three attempts to hold the cells in their regions overflowed
global routing or stopped the placer (`runs/2026-12-25_route_q.rst`). The
five surviving mutants above are listed as a weakness of the testbench; the
release 1.1 draw leaves the same five. The committed views of release 1.0
(`views/`, `doc/pin_order.inc`) are run z's, and those of release 1.1
(`views/resend/`) are run zr's. The trace comparison with the sky130
reference runs the release 1.0 trace bench on the patched RTL, which writes
no `SEND`, so `SEND` is covered by the sign-off bench and its gate-level
runs only.

Release 1.2 (power recovery, plan section 10) is signed off alone by run
lpb, whose `signoff/xpic_rls_lp.toml` run and release run ended SIGNOFF
PASS at 60.91 mW.
Run ac then signed off all three releases by one `make signoff`, with the
release 1.0 ECO run again on its new settings (both on by default) and
rebuilt unchanged. The mutant draw of
the release 1.2 sources leaves survivors 4 and 32 besides 23, each listed
with its reason in `runs/2026-12-26_lp_registers.rst`. The gain of each
release 1.2 change is taken from the sign-off groups of runs zr, lpa and
lpb, not from a run for each change. The bench patch of release 1.1 names the vectors of its own copy
of the sources (`build/xpic_rls_resend/src/tests/cases`), so the release 1.2
bench runs on the release 1.1 vectors, not on those that `make lp-sources`
writes. `make lp-vectors` fails when the two differ.
