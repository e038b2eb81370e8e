# Fernier-XPIC RLS adaptation engine

`xpic_rls` is the 4x2 RLS adaptation engine of a diversity cross-polarization
interference canceller, for the modem ASIC of a split-mount microwave backhaul
radio. It keeps four complex 12-bit sample streams 512 symbols deep, forms the
16-tap joint regressor for each decision, updates a 136-entry inverse-QR factor
by column rotations on two rotation cells, and sends 32 complex 16-bit weights
to the XPIC filter after every update. This repository holds the second-source
port to IHP SG13G2 at 117.5 MHz, with a sky130 reference build of the same RTL.

![Routed layout, run j](runs/final.png)

**Status: not signed off.** The first pass has gone from RTL to GDS (run j,
commit b77a45c flow on the RTL frozen at 93c2673) and through a full
`signoff run` in both modes. That run ended SIGNOFF FAIL, because pending rows
left from the unrouted state stood against checks that now pass; those rows
are removed, and every check that fails has a row in `signoff/pending`. The open items are routing (the detailed router
stopped with violations along the pin edge of bank A of both cells), setup
and hold slack, clock skew and slew, and electrical limits at the SRAM pins
and clock roots. The block is about twice the size that the statement of work
estimated (see `runs/2026-12-24_synth_first.rst`): two rotation cells are kept,
because one cell, which comes nearest 33,000 cells, needs 482 cycles an update
against the limit of 320.

## Targets and results

Layout figures come from run j: its database, the full sign-off run on it
(`signoff run signoff/xpic_rls.toml --record`, commit b77a45c configuration,
record `runs/2026-12-25_signoff_j.rst`) and `make own-checks` on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Update interval, two cells | at most 320 cycles | 291 cycles | sign-off bench, run j |
| Vectoring step | at most 11 cycles a column | 9 cycles | `scripts/check_vectoring_cycles.sh`, run j |
| Synthesized cells | about 33,000 (netlist ceiling 99,000) | 64,077 without buffers and ties, 67,427 in all | run e |
| Starting utilization, aspect | 52%, 1.5:1 | 51.96%, 1.4991 (core 2124.96 x 1417.50 um) | `scripts/check_outline.tcl`, run e |
| Setup, slow, func | slack at least 0 | -1.40 ns, 127 endpoints | sign-off, run j |
| Hold, slow / fast | slack at least 0 | -0.44 / -0.16 ns | sign-off, run j |
| Core clock insertion, slow | at most 2.7 ns | 1.02 to 2.93 ns | `scripts/check_clock_tree.tcl`, run j |
| Core clock skew, slow, every sink | at most 0.6 ns | 1.91 ns | `scripts/check_clock_tree.tcl`, run j |
| Scan shift, 8 chains | every bit through | 7,815 flops, 0 mismatches | `scripts/scan_shift_check.sh`, run j |
| TopMetal2 shapes | none | none | `scripts/check_topmetal2.py`, run j |
| Routing violations | none | 750, all over bank A of both cells | sign-off, run j |
| LVS | clean | 10 supply shorts from the routing | sign-off, run j |
| DRC | clean | 94 spacing and via errors over bank A | sign-off, run j |
| Static IR drop | 3% per rail | 0.30% (3.7 mV), TopMetal1 pins as ideal supplies | sign-off, run j |
| Power | recorded | 89.96 mW, from the bench activity without glitches | sign-off, run j |
| Line and branch coverage | 90% | 100% and 99.7% | sign-off, run j |
| Mutants caught | 85% all, 70% control | 93.3% / 80% | sign-off, run j |
| sky130 reference, 80 MHz | synthesizes, passes the bench | 51,194 cells, all 11 runs pass | `make ref-checks`, commit b77a45c |
| sky130 and IHP traces | identical | 25,998 cycles identical | `make ref-checks`, commit b77a45c |
| Four-state reset | no unknown control output | 854 core and 362 APB cycles | `make ref-checks`, commit b77a45c |
| Memory and clock gate map | every memory and gate, both kits | 6 memories on 6 IHP and 12 sky130 macros, 58 gates in each kit | `make ref-memory-map`, run j netlist |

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
| `make final` | clock tree, routing, fill and GDS into `build/xpic_rls/final.*` |
| `make signoff` | `make final`, the full `signoff run` in both modes, `make own-checks` (views, clock tree, outline, TopMetal2, vectoring cycles), `make scan-check` and `make ref-checks` |
| `make ref-checks` | sky130 reference synthesis, bench on its netlist, trace comparison, wrapper check, four-state reset check, memory map check |
| `make memory-map` | the memory and clock gate tables of the memory map, from both synthesized netlists |
| `signoff run signoff/xpic_rls.toml --release` | every check, and the planted faults of the own checks (`[[fault]]`, inputs in `tests/cases/faults/`), each of which its check must fail |
| `make ci` | the checks of every landing (`.ci/run`) |

The test command of continuous integration is `make ci`. On a clean checkout
at commit 9ccd706, with an empty home folder, it printed `ci: 8 passed, 0
failed` (placement 1,241 s, sign-off of bench, coverage and mutants 232 s).
`build/` may be a link to a folder outside the checkout.

## RTL freeze

The RTL is frozen at commit 93c2673, the last commit that changed `rtl/` or
the testbench. At that commit the ORFS synthesis (Booth multipliers,
Kogge-Stone adders, ABC's buffers removed) gives 1,062,905 um2 of standard
cells, and with the SRAMs' 502,161 um2 the outline at 52% starting
utilization and 1.5:1 is a core of 2124.96 x 1417.50 um inside a die of
2145.12 x 1440.18 um (run e, `runs/2026-12-24_place_e.rst`). Since the freeze,
CI runs coverage as well, and each RTL change cites a report, a review
finding or a failing test.

## Documents

The specification is `doc/plan.rst` (arithmetic, schedule, units, floorplan)
with `doc/interface.rst` (ports, registers, decision rules, resets). The review
table is `doc/design_review.rst`, the integration notes `doc/integration.rst`,
and the memory and clock gate map `doc/memory_map.rst`. Run records are in
`runs/`.

## Open items

The rows of `signoff/pending` list what is not met, with its figure. The
project's own checks that fail are the clock insertion and skew above. The
next steps, from the run records: keep nets off the SRAM banks and give the
pin edge of bank A room for access (`runs/2026-12-25_route_j.rst`), place each
clock gate beside the root of its subtree after the tree is built, and
balance the gated subtrees against the taps or give each gate at most eight
registers (`runs/2026-12-24_clock_tree.rst`), then repair setup and hold on
the routed database as an ECO stage.
