# Fernier-XPIC RLS adaptation engine

`xpic_rls` is the 4x2 RLS adaptation engine of a diversity cross-polarization
interference canceller, for the modem ASIC of a split-mount microwave backhaul
radio. It keeps four complex 12-bit sample streams 512 symbols deep, forms the
16-tap joint regressor for each decision, updates a 136-entry inverse-QR factor
by column rotations on two rotation cells, and sends 32 complex 16-bit weights
to the XPIC filter after every update. This repository holds the second-source
port to IHP SG13G2 at 117.5 MHz, with a sky130 reference build of the same RTL.

![Routed layout, run z](runs/final.png)

**Status: signed off.** `make signoff` from a clean checkout (run z, at
commit 1d17e7f, record `runs/2026-12-25_signoff_z.rst`) ended SIGNOFF PASS
with 30 checks passed, and every own check of `make signoff` passed: clock
insertion and skew, outline, TopMetal2, vectoring cycles, the scan shift of
all eight chains and the sky130 reference checks. Release 1.0 is that
layout (`doc/release_notes.rst`), and `signoff run signoff/xpic_rls.toml
--release` at commit 396fa53 ended SIGNOFF PASS with 32 checks, all 12
planted faults of the own checks caught. One own target stays open in
`signoff/pending`: about 10% of each rotation cell's logic lies outside its
planned region, since the flow keeps the global placer's result (plan
section 7.3). It is not a check of the sign-off.

The block is about twice the size that the statement of work estimated
(`runs/2026-12-24_synth_first.rst`). Two rotation cells are the planned
count, and one cell would need 482 cycles an update, more than the 460
allowed for it.

## Targets and results

Figures come from run z: its `make signoff` with the full sign-off run
(`signoff run signoff/xpic_rls.toml --record`), `make own-checks`,
`make scan-check` and `make ref-checks`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Update interval, two cells | at most 320 cycles | 291 cycles | sign-off bench, run z |
| Vectoring step | at most 11 cycles a column | 9 cycles | `scripts/check_vectoring_cycles.sh`, run z |
| Synthesized cells | about 33,000 (netlist ceiling 99,000) | 68,018 in all, 64,584 logic cells | sign-off `size`, run z |
| Starting utilization, aspect | 52%, 1.5:1 | 52.19%, 1.4991 (core 2124.96 x 1417.50 um) | `scripts/check_outline.tcl`, run z |
| Setup, slow / typical / fast, func | slack at least 0 | +0.050 / +2.179 / +2.940 ns | sign-off, run z |
| Hold, slow / typical / fast | slack at least 0 | +0.219 / +0.125 / +0.030 ns | sign-off, run z |
| Core clock insertion, slow | at most 2.7 ns | 1.733 to 2.203 ns, 2.313 ns with the late derate | `scripts/check_clock_tree.tcl`, run z |
| Core clock skew, slow | at most 0.6 ns | 0.470 ns over flops and SRAMs (typical 0.343, fast 0.276) | `scripts/check_clock_tree.tcl`, run z |
| Clock pin slew | at most 150 ps | 123 ps | sign-off `clocks`, run z |
| Scan shift, 8 chains | every bit through | 7,875 flops, 0 mismatches | `scripts/scan_shift_check.sh`, run z |
| TopMetal2 shapes | none | none | `scripts/check_topmetal2.py`, run z |
| Routing violations | none | none (4.46 m of wire) | sign-off, run z |
| LVS | clean | clean, SRAMs as black boxes | sign-off, run z |
| DRC | clean | clean, SRAMs as black boxes, density not checked | sign-off, run z |
| Static IR drop | 3% per rail | 0.096% (1.15 mV), TopMetal1 pins as ideal supplies | sign-off, run z |
| Power | recorded | 85.36 mW, from the testbench activity without glitches | sign-off, run z |
| Line and branch coverage | 90% | 100% and 99.7% | sign-off, run z |
| Mutants caught | 85% all, 70% control | 96.7% / 80% | sign-off, run z |
| sky130 reference, 80 MHz | synthesizes, passes the bench | 51,228 cells, all 12 runs pass | `make ref-checks`, run z |
| sky130 and IHP traces | identical | 25,998 cycles identical | `make ref-checks`, run z |
| Four-state reset | no unknown control output | 854 core and 362 APB cycles | `make ref-checks`, run z |
| Memory and clock gate map | every memory and gate, both kits | 6 memories, 58 gates, both netlists agree | `make ref-memory-map`, run z |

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
| `make signoff` | `make eco`, `make handoff`, the full `signoff run` in both modes, `make own-checks` (clock tree, outline, TopMetal2, vectoring cycles), `make scan-check` and `make ref-checks`, then `make signoff-resend` |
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
| `make ci` | the checks of every landing (`.ci/run`) |

The committed views of release 1.1 in `views/resend/` were written from a
copy of run z's release 1.0 database and equal those of `views/`. They are
placeholders until `make eco-resend` has written the ECO database, and
`make resend-handoff-commit` then replaces them.

The test command of continuous integration is `make ci`. On a clean checkout
at commit 652306e, with an empty home folder, it printed `ci: 8 passed, 0
failed` in 19 min 31 s (placement 823 s, sign-off of bench, coverage and
mutants 197 s). Since commit 2800f70, CI also writes the patched sources of
release 1.1 and runs the same sign-off checks on `signoff/xpic_rls_resend.toml`.
Both sign-off runs go in the background on 5 cores each while placement runs
on 4. Each was timed alone on 5 cores at that commit: release 1.0's took
211 s and release 1.1's 55 s, and the sources took under a second. The
release 1.1 run stops early and fails, because the release 1.0 testbench
expects ID to read 1.0 (runs config, resets and reset_min) until the
release 1.1 testbench patch is applied. Both runs end well within the
placement time, so CI is expected to take about 16 minutes. The whole of
`make ci` has not been run in this arrangement.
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
time (below), and the RTL had comment edits only since.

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

## Documents

The specification is `doc/plan.rst` (arithmetic, schedule, units, floorplan)
with `doc/interface.rst` (ports, registers, decision rules, resets). The review
table is `doc/design_review.rst`, the integration notes `doc/integration.rst`,
and the memory and clock gate map `doc/memory_map.rst`. Run records are in
`runs/`.

## Open items

`signoff/pending` holds one row, the project's own target that every cell
of a rotation unit lies inside its region. Run z places 90.70% and 88.96%
of cells 0 and 1 inside them, because the flow keeps the global placer's
result after three attempts to hold the cells in their regions overflowed
global routing or stopped the placer (`runs/2026-12-25_route_q.rst`). The
five surviving mutants above are listed as a weakness of the testbench.
The committed views (`views/`) and the pin order are run z's.
