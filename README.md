# Fernier-XPIC RLS adaptation engine

`xpic_rls` is the 4x2 RLS adaptation engine of a diversity cross-polarization
interference canceller, for the modem ASIC of a split-mount microwave backhaul
radio. It keeps four complex 12-bit sample streams 512 symbols deep, forms the
16-tap joint regressor for each decision, updates a 136-entry inverse-QR factor
by column rotations on two rotation cells, and sends 32 complex 16-bit weights
to the XPIC filter after every update. This repository holds the second-source
port to IHP SG13G2 at 117.5 MHz, with a sky130 reference build of the same RTL.

![Routed layout, run j](runs/final.png)

**Status: not signed off.** The only routed layout is that of the first
pass (run j, commit b77a45c flow on the RTL frozen at 93c2673), which went
through a full `signoff run` in both modes and fails on routing, DRC and LVS
over bank A, setup and hold, clock skew and slew, electrical limits at the
SRAM pins and clock roots, and the proof against the RTL. Every such check
has a row in `signoff/pending`. The flow has since been revised (plan
section 7): each rotation cell in its own region of the north band with
505 um channels, the history SRAMs parted, wider keep-outs along the SRAM
pin edges, no signal routing over any SRAM, one clock tree from each port
balanced across the clock gates, synthesis that keeps every register, and an
ECO stage on the routed database. That flow is placed and its clock tree
built, but not yet routed: its global route overflows in cell 1's channel,
where the step that keeps the rotation cells in their regions piles up the
cells that the placer had put south of bank A
(`runs/2026-12-25_route_q.rst`). The block is about twice the size that
the statement of work estimated (`runs/2026-12-24_synth_first.rst`). Two
rotation cells are the planned count, and one cell would need 482 cycles an
update, more than the 460 allowed for it.

## Targets and results

Layout figures come from run j: its database, the full sign-off run on it
(`signoff run signoff/xpic_rls.toml --record`, commit b77a45c configuration,
record `runs/2026-12-25_signoff_j.rst`) and `make own-checks` on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Update interval, two cells | at most 320 cycles | 291 cycles | sign-off bench, run j |
| Vectoring step | at most 11 cycles a column | 9 cycles | `scripts/check_vectoring_cycles.sh`, run j |
| Synthesized cells | about 33,000 (netlist ceiling 99,000) | 64,077 without buffers and ties, 67,427 in all (64,182 logic cells with every register kept, `runs/2026-12-25_rtl_registers.rst`) | run e |
| Starting utilization, aspect | 52%, 1.5:1 | 51.96%, 1.4991 (core 2124.96 x 1417.50 um) | `scripts/check_outline.tcl`, run e |
| Setup, slow, func | slack at least 0 | -1.40 ns, 127 endpoints | sign-off, run j |
| Hold, slow / fast | slack at least 0 | -0.44 / -0.16 ns | sign-off, run j |
| Core clock insertion, slow | at most 2.7 ns | 1.02 to 2.93 ns without derate, nominal-RC SPEF; 3.10 ns with sign-off's maximum-RC SPEF | `scripts/check_clock_tree.tcl`, run j |
| Core clock skew, slow | at most 0.6 ns | 1.91 ns over every sink, gates included (2.05 ns with maximum-RC SPEF); the check now takes skew over flops and SRAMs and insertion with the 5% late derate, and has not been run on a routed tree since | `scripts/check_clock_tree.tcl`, run j |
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
| `make cts`, `make grt` | clock tree with its repair; global routing with its repair, then the check that no signal net crosses an SRAM |
| `make finish` | detailed routing, fill, final report and GDS of the routed design |
| `make eco` (or `make final`) | timing repair on the routed database with extracted parasitics, incremental routing, published as `build/xpic_rls/final.*` |
| `make handoff` | GDS, LEF, netlist, Liberty by mode and corner, SPEF at maximum and minimum RC and SDC by mode into `build/handoff/`, each read back |
| `make signoff` | `make eco`, `make handoff`, the full `signoff run` in both modes, `make own-checks` (clock tree, outline, TopMetal2, vectoring cycles), `make scan-check` and `make ref-checks` |
| `make ref-checks` | sky130 reference synthesis, bench on its netlist, trace comparison, wrapper check, four-state reset check, memory map check |
| `make memory-map` | the memory and clock gate tables of the memory map, from both synthesized netlists |
| `signoff run signoff/xpic_rls.toml --release` | every check, and the planted faults of the own checks (`[[fault]]`, inputs in `tests/cases/faults/`), each of which its check must fail |
| `make ci` | the checks of every landing (`.ci/run`) |

The test command of continuous integration is `make ci`. On a clean checkout
at commit c414af1, with an empty home folder, it printed `ci: 8 passed, 0
failed` in 29 min 57 s (placement 1,384 s, sign-off of bench, coverage and
mutants 226 s), over the 20 minutes aimed at; at commit 992e264 the same
placement took 902 s and the run 20 min 8 s.
`build/` may be a link to a folder outside the checkout.

## RTL freeze

The RTL is frozen at commit 93c2673, the last commit that changed `rtl/` or
the testbench. At that commit the ORFS synthesis (Booth multipliers,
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

## Documents

The specification is `doc/plan.rst` (arithmetic, schedule, units, floorplan)
with `doc/interface.rst` (ports, registers, decision rules, resets). The review
table is `doc/design_review.rst`, the integration notes `doc/integration.rst`,
and the memory and clock gate map `doc/memory_map.rst`. Run records are in
`runs/`.

## Open items

The rows of `signoff/pending` list what is not met, with its figure, all
from run j. The project's own clock insertion and skew check fails on run
j, so the planted fault of that check (`[[fault]]` clock_tree_not_built)
cannot be caught until the check passes on a clean copy, and a `--release`
run will report it. The committed hand-off views (`views/`) are run j's.
The next step is the revised flow's routing (`runs/2026-12-25_route_q.rst`):
the rotation cells must be kept in their regions by the global placer
itself, since moving them in after global placement piles them up in cell
1's channel, while a free placement of the same floorplan (run u) routed
globally with no overflow, no signal net over an SRAM and WNS -0.615 ns
after repair, with its rotation cells partly south of bank A. Then the full `make signoff` from a clean checkout, its
record, and release 1.0.
