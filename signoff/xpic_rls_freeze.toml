# ============================================================================
# xpic_rls_freeze.toml : sign-off of release 1.4, FREEZE in metal only
# ============================================================================

include = "signoff/xpic_rls.limits.toml"
design  = "eco/freeze/design.json"
patience = 4

[files]
synth = "build/xpic_rls_freeze/synth.v"
odb   = "build/xpic_rls_freeze/final.odb"
gds   = "build/xpic_rls_freeze/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/xpic_rls_func.sdc", "flow/constraints/xpic_rls.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/xpic_rls_shift.sdc", "flow/constraints/xpic_rls.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register field reaches bit 15 (INIT_SCALE is the widest, [14:0]), so writes ignore apb_wdata[31:15]"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The held FREEZE bit sits on a spare flop, so it goes by the name that the
# synthesis gives its output net, which the ECO gives the spare's output.

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_request_reg", "u_cdc.cfg_acknowledge_reg", "u_cdc.core_cfg_valid_reg",
          "u_cdc.value_request_reg", "u_cdc.value_acknowledge_reg", "u_cdc.core_running_reg"]
reason = "requests, acknowledges and the core's running flag, each through a two-flop xpic_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_rst_core.stage1_reg", "u_rst_core.stage2_reg"]
reason = "asynchronous assertion, release through xpic_reset_sync in clk_core"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_apb_n"]
to     = ["u_rst_apb.stage1_reg", "u_rst_apb.stage2_reg"]
reason = "asynchronous assertion, release through xpic_reset_sync in clk_apb"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_enable_reg", "u_cdc.hold_forget[*]_reg", "u_cdc.hold_decim[*]_reg",
          "u_cdc.hold_init_scale[*]_reg", "u_cdc.hold_init_reg", "u_cdc.hold_clear_reg",
          "u_cdc.hold_send_reg", "u_cdc.hold_freeze"]
reason = "configuration held in clk_apb until acknowledged, captured when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_word[*]_reg"]
to     = ["u_cdc.core_read_word[*]_reg"]
reason = "read address held in clk_apb until acknowledged, captured when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.value_hold[*]_reg", "u_cdc.value_hold_error_reg"]
reason = "read value held in clk_core until acknowledged, captured when the synchronized acknowledge arrives"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the eight chains and the scan_out gates are added after synthesis"

# ---------------------------------------------------------------------------
# Release 1.3 layout kept
# ---------------------------------------------------------------------------
# Release 1.4 is wired on the spare cells of release 1.3, so every cell and
# fill cell stays where release 1.3 put it, and the pins and outline stay.
# The grid's TopMetal1 straps and the clock trunk are held with their
# TopVia1 cuts, so only the masks from Metal1 to Metal5 and their vias are
# made again. No exception is needed: the spares keep their names and
# places, and only their connections change.

[frozen]
start  = "build/xpic_rls_spare/final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.4 is a metal-only change on the spare cells of release 1.3"

# ---------------------------------------------------------------------------
# Size of the ECO
# ---------------------------------------------------------------------------
# A metal-only change removes, resizes and moves no cell, and base_layers
# above holds every cell in place. No goal is set on cells_added, which
# reads 1 on this change although the instance lists of both netlists are
# the same: the only cell whose pins go from none connected to some is the
# group tiehi that holds the reset of the held FREEZE bit. The nets routed
# again are those whose pins changed (the used spares' pins, the nets they
# read, the clock leaves, scan links and resets of the new flops, the
# changed registers' inputs, the group tielo nets and the two version nets)
# and the few held nets released because they ran over a spare's open pin.

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Measured as for releases 1.0 to 1.3: the whole workload run, typical
# corner, func mode, extracted parasitics.

[[goal]]
figure = "power_mw"
max    = 68.3

# ---------------------------------------------------------------------------
# Faults of the own checks
# ---------------------------------------------------------------------------
# The faults of release 1.3, planted in the release 1.4 database and in its
# copy of the sources, then those of the used spares, the new flops' chains
# and clocks, and the version field. Each build step writes a new file and
# renames it over the built one, so that the copy of a linked build folder is
# never written through. A patch to rtl/ reaches the checks through the copy
# that make freeze-sources writes, after the release 1.1, 1.2, 1.3 and 1.4
# patches. The outline of release 1.4 is the release 1.3 floorplan's, so the
# outline faults redraw that floorplan.

[[fault]]
name    = "scan_data_from_next_chain"
build   = "SCAN_NETLIST=build/xpic_rls_freeze/final.v SCAN_BROKEN=build/xpic_rls_freeze/final.v.new SCAN_FAULT=scan_data openroad -no_splash -threads 3 -exit tb/scan/scan_break.tcl && mv build/xpic_rls_freeze/final.v.new build/xpic_rls_freeze/final.v"
command = "make freeze-scan-check"
says    = "SCAN FAIL: chain 3: cannot trace past port scan_in[4]"
needs   = ["build/xpic_rls_freeze/final.v"]
release = true

[[fault]]
name    = "scan_enable_tied_low"
build   = "SCAN_NETLIST=build/xpic_rls_freeze/final.v SCAN_BROKEN=build/xpic_rls_freeze/final.v.new SCAN_FAULT=scan_enable openroad -no_splash -threads 3 -exit tb/scan/scan_break.tcl && mv build/xpic_rls_freeze/final.v.new build/xpic_rls_freeze/final.v"
command = "make freeze-scan-check"
says    = "ERROR chain 3:"
needs   = ["build/xpic_rls_freeze/final.v"]
release = true

[[fault]]
name    = "scan_netlist_missing"
build   = "rm build/xpic_rls_freeze/final.v"
command = "make freeze-scan-check"
says    = "SCAN FAIL: netlist build/xpic_rls_freeze/final.v not found"
needs   = ["build/xpic_rls_freeze/final.v"]
release = true

[[fault]]
name    = "reset_x_tap_last"
patch   = "tests/cases/faults/tap_last_unreset.patch"
build   = "make freeze-sources"
command = "make freeze-reset-x"
says    = "tap_last=x"
release = true

[[fault]]
name    = "clock_tree_not_built"
build   = "cp build/xpic_rls_spare/placed.odb build/xpic_rls_freeze/final.odb.new && mv build/xpic_rls_freeze/final.odb.new build/xpic_rls_freeze/final.odb"
command = "make freeze-clock-tree"
says    = "CLOCK TREE CHECK FAIL"
needs   = ["build/xpic_rls_spare/placed.odb", "build/xpic_rls_freeze/final.odb", "build/handoff_freeze/xpic_rls_slow.spef", "build/handoff_freeze/xpic_rls_typ.spef", "build/handoff_freeze/xpic_rls_fast.spef"]
release = true

[[fault]]
name    = "outline_utilization"
build   = "FAULT_UTILIZATION=40 FAULT_ASPECT_RATIO=0.6667 openroad -exit -no_init -no_splash -threads 3 spare/faults/redraw_floorplan.tcl"
command = "make freeze-outline"
says    = "FAIL  utilization"
needs   = ["build/flow/results/ihp-sg13g2/xpic_rls/spare/2_1_floorplan.odb"]
release = true

[[fault]]
name    = "outline_square"
build   = "FAULT_UTILIZATION=52 FAULT_ASPECT_RATIO=1 openroad -exit -no_init -no_splash -threads 3 spare/faults/redraw_floorplan.tcl"
command = "make freeze-outline"
says    = "FAIL  aspect_ratio"
needs   = ["build/flow/results/ihp-sg13g2/xpic_rls/spare/2_1_floorplan.odb"]
release = true

[[fault]]
name    = "topmetal2_box"
build   = "${PYTHON_EXE:-python3} eco/freeze/faults/topmetal2_box.py"
command = "make freeze-topmetal2"
says    = "TopMetal2 shapes in xpic_rls"
needs   = ["build/xpic_rls_freeze/final.gds"]
release = true

[[fault]]
name    = "vectoring_late_accept"
patch   = "tests/cases/faults/vectoring_late_accept.patch"
build   = "make freeze-sources"
command = "make freeze-vectoring-cycles"
says    = "13 cycles per column"
release = true

[[fault]]
name    = "traces_sram_halves_swapped"
patch   = "tests/cases/faults/sram_halves_swapped.patch"
build   = "make freeze-sources"
command = "make freeze-ref-traces"
says    = "cycles differ, first:"
needs   = ["build/xpic_rls_freeze/synth.v"]
release = true

[[fault]]
name    = "wrapper_address_width"
patch   = "tests/cases/faults/wrapper_address_width.patch"
build   = "make freeze-sources"
command = "make freeze-ref-wrappers"
says    = "ERROR: module header of xpic_sram_64x64.sv differs"
release = true

[[fault]]
name    = "memory_map_gate_cell"
build   = "make freeze-ref-synth && sed '0,/sky130_fd_sc_hd__sdlclkp_1 /s//sky130_fd_sc_hd__dlclkp_1 /' build/ref_freeze/xpic_rls_sky130.v > build/ref_freeze/xpic_rls_sky130.v.new && mv build/ref_freeze/xpic_rls_sky130.v.new build/ref_freeze/xpic_rls_sky130.v"
command = "make freeze-ref-memory-map"
says    = "MEMORY MAP FAIL: memory_map_freeze.rst differs from the netlists"
needs   = ["build/xpic_rls_freeze/synth.v", "build/ref_freeze/xpic_rls_sky130.v"]
release = true

# The output trace comparison of release 1.4 against the release 1.1
# synthesis, with one output of the layout netlist inverted
[[fault]]
name    = "outputs_tap_data_inverted"
build   = "bash lp/faults/invert_output.sh build/xpic_rls_freeze/final.v build/xpic_rls_freeze/final.v.new && mv build/xpic_rls_freeze/final.v.new build/xpic_rls_freeze/final.v"
command = "make freeze-output-traces"
says    = "cycles differ, first: 0 tap_data"
needs   = ["build/xpic_rls_freeze/final.v", "build/xpic_rls_resend/synth.v"]
release = true

# Version bit 1 of the layout netlist tied high, so that ID reads a value
# that the comparison does not accept
[[fault]]
name    = "outputs_version_bit"
build   = "bash eco/freeze/faults/version_bit.sh build/xpic_rls_freeze/final.v build/xpic_rls_freeze/final.v.new 1 && mv build/xpic_rls_freeze/final.v.new build/xpic_rls_freeze/final.v"
command = "make freeze-output-traces"
says    = "apb_rdata 58500101 5850010"
needs   = ["build/xpic_rls_freeze/final.v", "build/xpic_rls_resend/synth.v"]
release = true

# The spare buffer of the first group that the change left alone removed
[[fault]]
name    = "spare_cell_removed"
build   = "FAULT_KIND=removed openroad -exit -no_init -no_splash -threads 3 eco/freeze/faults/spare_wiring.tcl"
command = "make freeze-groups"
says    = "47 complete of 48 found"
needs   = ["build/xpic_rls_freeze/final.odb"]
release = true

# An unused spare with one input moved off its group's tielo and its output
# still open, neither tied nor used
[[fault]]
name    = "spare_cell_half_wired"
build   = "FAULT_KIND=half_wired openroad -exit -no_init -no_splash -threads 3 eco/freeze/faults/spare_wiring.tcl"
command = "make freeze-groups"
says    = "_nand2_3/A is not on the group's tielo"
needs   = ["build/xpic_rls_freeze/final.odb"]
release = true

# A new flop taken off its chain, which the spare flops' exemption must not
# cover, and a functional flop taken off chain 3
[[fault]]
name    = "scan_new_flop_unchained"
build   = "SCAN_NETLIST=build/xpic_rls_freeze/final.v SCAN_BROKEN=build/xpic_rls_freeze/final.v.new openroad -no_splash -threads 3 -exit eco/freeze/faults/unchain_eco_flop.tcl && mv build/xpic_rls_freeze/final.v.new build/xpic_rls_freeze/final.v"
command = "make freeze-scan-check"
says    = "SCAN FAIL: 1 flops on no chain, first spare_"
needs   = ["build/xpic_rls_freeze/final.v"]
release = true

[[fault]]
name    = "scan_functional_flop_unchained"
build   = "SCAN_NETLIST=build/xpic_rls_freeze/final.v SCAN_BROKEN=build/xpic_rls_freeze/final.v.new SCAN_FAULT=unchained openroad -no_splash -threads 3 -exit spare/faults/scan_exempt.tcl && mv build/xpic_rls_freeze/final.v.new build/xpic_rls_freeze/final.v"
command = "make freeze-scan-check"
says    = "SCAN FAIL: 1 flops on no chain, first u_"
needs   = ["build/xpic_rls_freeze/final.v"]
release = true

# The new flops' clock pins cut, so that the clock tree check misses its two
# new clk_core sinks
[[fault]]
name    = "clock_new_sinks_cut"
build   = "FAULT_KIND=unclocked openroad -exit -no_init -no_splash -threads 3 eco/freeze/faults/spare_wiring.tcl"
command = "make freeze-clock-tree"
says    = "new sinks 0 matching spare_*, 2 expected"
needs   = ["build/xpic_rls_freeze/final.odb", "build/handoff_freeze/xpic_rls_slow.spef", "build/handoff_freeze/xpic_rls_typ.spef", "build/handoff_freeze/xpic_rls_fast.spef"]
release = true

# Bit 8 of the version field read from the low output of its sky130 tie
# cell, so that the two kits disagree on the field's value
[[fault]]
name    = "memory_map_version_bit"
build   = '''make freeze-ref-synth && sed 's/\.HI(\\u_apb_regs\.u_version\.g_bit\[8\]\.high )/.HI(\\u_apb_regs.u_version.g_bit[8].low )/; s/\.LO(\\u_apb_regs\.u_version\.g_bit\[8\]\.low )/.LO(\\u_apb_regs.u_version.g_bit[8].high )/' build/ref_freeze/xpic_rls_sky130.v > build/ref_freeze/xpic_rls_sky130.v.new && mv build/ref_freeze/xpic_rls_sky130.v.new build/ref_freeze/xpic_rls_sky130.v'''
command = "make freeze-ref-memory-map"
says    = "MEMORY MAP FAIL: u_apb_regs.u_version reads 0x0104 in IHP SG13G2 and 0x0004 in sky130"
needs   = ["build/xpic_rls_freeze/synth.v", "build/ref_freeze/xpic_rls_sky130.v"]
release = true

# ---------------------------------------------------------------------------
# Hand-off views kept in the repository
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/freeze/xpic_rls.lef"
built     = "build/handoff_freeze/xpic_rls.lef"

[[rebuilt]]
committed = "views/freeze/xpic_rls_*.lib"
built     = "build/handoff_freeze/xpic_rls_*.lib"

[[rebuilt]]
committed = "views/freeze/xpic_rls_pins.rst"
built     = "build/handoff_freeze/xpic_rls_pins.rst"
