# ============================================================================
# xpic_rls_fast.toml : sign-off of release 1.5, the 125 MHz grade
# ============================================================================

include = "signoff/xpic_rls.limits.toml"
design  = "fast/design.json"
patience = 4

[files]
synth = "build/xpic_rls_fast/synth.v"
odb   = "build/xpic_rls_fast/final.odb"
gds   = "build/xpic_rls_fast/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/xpic_rls_func.sdc", "flow/constraints/xpic_rls.sdc"]
vars = { XPIC_CORE_PERIOD = "8.0" }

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
          "u_cdc.hold_send_reg", "u_cdc.hold_freeze_reg"]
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
# Power
# ---------------------------------------------------------------------------
# Measured as for releases 1.0 to 1.4: the whole workload run, typical
# corner, func mode, extracted parasitics, here at 125 MHz. Dynamic power
# scales with the clock, so the bound of 68.3 mW at 117.5 MHz becomes
# 68.3 x 8.51 / 8.0 = 72.6 mW.

[[goal]]
figure = "power_mw"
max    = 72.6


# ---------------------------------------------------------------------------
# Faults of the own checks
# ---------------------------------------------------------------------------
# The faults of release 1.3, planted in the release 1.5 database and in its
# copy of the sources. Each build step writes a new file and renames it over
# the built one, so that the copy of a linked build folder is never written
# through. A patch to rtl/ reaches the checks through the copy that make
# fast-sources writes, after the patches of releases 1.1 to 1.5. The outline
# faults redraw the release 1.5 floorplan.

[[fault]]
name    = "scan_data_from_next_chain"
build   = "SCAN_NETLIST=build/xpic_rls_fast/final.v SCAN_BROKEN=build/xpic_rls_fast/final.v.new SCAN_FAULT=scan_data openroad -no_splash -threads 3 -exit tb/scan/scan_break.tcl && mv build/xpic_rls_fast/final.v.new build/xpic_rls_fast/final.v"
command = "make fast-scan-check"
says    = "SCAN FAIL: chain 3: cannot trace past port scan_in[4]"
needs   = ["build/xpic_rls_fast/final.v"]
release = true

[[fault]]
name    = "scan_enable_tied_low"
build   = "SCAN_NETLIST=build/xpic_rls_fast/final.v SCAN_BROKEN=build/xpic_rls_fast/final.v.new SCAN_FAULT=scan_enable openroad -no_splash -threads 3 -exit tb/scan/scan_break.tcl && mv build/xpic_rls_fast/final.v.new build/xpic_rls_fast/final.v"
command = "make fast-scan-check"
says    = "ERROR chain 3:"
needs   = ["build/xpic_rls_fast/final.v"]
release = true

[[fault]]
name    = "scan_netlist_missing"
build   = "rm build/xpic_rls_fast/final.v"
command = "make fast-scan-check"
says    = "SCAN FAIL: netlist build/xpic_rls_fast/final.v not found"
needs   = ["build/xpic_rls_fast/final.v"]
release = true

[[fault]]
name    = "reset_x_tap_last"
patch   = "tests/cases/faults/tap_last_unreset.patch"
build   = "make fast-sources"
command = "make fast-reset-x"
says    = "tap_last=x"
release = true

[[fault]]
name    = "clock_tree_not_built"
build   = "cp build/xpic_rls_fast/placed.odb build/xpic_rls_fast/final.odb.new && mv build/xpic_rls_fast/final.odb.new build/xpic_rls_fast/final.odb"
command = "make fast-clock-tree"
says    = "CLOCK TREE CHECK FAIL"
needs   = ["build/xpic_rls_fast/placed.odb", "build/xpic_rls_fast/final.odb", "build/handoff_fast/xpic_rls_slow.spef", "build/handoff_fast/xpic_rls_typ.spef", "build/handoff_fast/xpic_rls_fast.spef"]
release = true

[[fault]]
name    = "outline_utilization"
build   = "FAULT_UTILIZATION=40 FAULT_ASPECT_RATIO=0.6667 openroad -exit -no_init -no_splash -threads 3 fast/faults/redraw_floorplan.tcl"
command = "make fast-outline"
says    = "FAIL  utilization"
needs   = ["build/flow/results/ihp-sg13g2/xpic_rls/fast/2_1_floorplan.odb"]
release = true

[[fault]]
name    = "outline_square"
build   = "FAULT_UTILIZATION=52 FAULT_ASPECT_RATIO=1 openroad -exit -no_init -no_splash -threads 3 fast/faults/redraw_floorplan.tcl"
command = "make fast-outline"
says    = "FAIL  aspect_ratio"
needs   = ["build/flow/results/ihp-sg13g2/xpic_rls/fast/2_1_floorplan.odb"]
release = true

[[fault]]
name    = "topmetal2_box"
build   = "${PYTHON_EXE:-python3} fast/faults/topmetal2_box.py"
command = "make fast-topmetal2"
says    = "TopMetal2 shapes in xpic_rls"
needs   = ["build/xpic_rls_fast/final.gds"]
release = true

[[fault]]
name    = "vectoring_late_accept"
patch   = "tests/cases/faults/vectoring_late_accept.patch"
build   = "make fast-sources"
command = "make fast-vectoring-cycles"
says    = "13 cycles per column"
release = true

[[fault]]
name    = "traces_sram_halves_swapped"
patch   = "tests/cases/faults/sram_halves_swapped.patch"
build   = "make fast-sources"
command = "make fast-ref-traces"
says    = "cycles differ, first:"
needs   = ["build/xpic_rls_fast/synth.v"]
release = true

[[fault]]
name    = "wrapper_address_width"
patch   = "tests/cases/faults/wrapper_address_width.patch"
build   = "make fast-sources"
command = "make fast-ref-wrappers"
says    = "ERROR: module header of xpic_sram_64x64.sv differs"
release = true

[[fault]]
name    = "memory_map_gate_cell"
build   = "make fast-ref-synth && sed '0,/sky130_fd_sc_hd__sdlclkp_1 /s//sky130_fd_sc_hd__dlclkp_1 /' build/ref_fast/xpic_rls_sky130.v > build/ref_fast/xpic_rls_sky130.v.new && mv build/ref_fast/xpic_rls_sky130.v.new build/ref_fast/xpic_rls_sky130.v"
command = "make fast-ref-memory-map"
says    = "MEMORY MAP FAIL: memory_map_fast.rst differs from the netlists"
needs   = ["build/xpic_rls_fast/synth.v", "build/ref_fast/xpic_rls_sky130.v"]
release = true

# One buffer of group 7 removed from the final database
[[fault]]
name    = "spare_cell_removed"
build   = "FAULT_ODB=build/xpic_rls_fast/final.odb openroad -exit -no_init -no_splash -threads 3 spare/faults/remove_spare.tcl"
command = "make fast-groups"
says    = "47 complete of 48 found"
needs   = ["build/xpic_rls_fast/final.odb"]
release = true

# A functional flop taken off chain 3, and a spare flop clocked by clk_core,
# each with the spare flops' exemption in force
[[fault]]
name    = "scan_functional_flop_unchained"
build   = "SCAN_NETLIST=build/xpic_rls_fast/final.v SCAN_BROKEN=build/xpic_rls_fast/final.v.new SCAN_FAULT=unchained openroad -no_splash -threads 3 -exit spare/faults/scan_exempt.tcl && mv build/xpic_rls_fast/final.v.new build/xpic_rls_fast/final.v"
command = "make fast-scan-check"
says    = "SCAN FAIL: 1 flops on no chain, first u_"
needs   = ["build/xpic_rls_fast/final.v"]
release = true

[[fault]]
name    = "scan_spare_flop_clocked"
build   = "SCAN_NETLIST=build/xpic_rls_fast/final.v SCAN_BROKEN=build/xpic_rls_fast/final.v.new SCAN_FAULT=spare_clocked openroad -no_splash -threads 3 -exit spare/faults/scan_exempt.tcl && mv build/xpic_rls_fast/final.v.new build/xpic_rls_fast/final.v"
command = "make fast-scan-check"
says    = "SCAN FAIL: 1 flops on no chain, first spare_00_sdff0"
needs   = ["build/xpic_rls_fast/final.v"]
release = true

# Bit 8 of the version field read from the low output of its sky130 tie
# cell, so that the two kits disagree on the field's value
[[fault]]
name    = "memory_map_version_bit"
build   = '''make fast-ref-synth && sed 's/\.HI(\\u_apb_regs\.u_version\.g_bit\[8\]\.high )/.HI(\\u_apb_regs.u_version.g_bit[8].low )/; s/\.LO(\\u_apb_regs\.u_version\.g_bit\[8\]\.low )/.LO(\\u_apb_regs.u_version.g_bit[8].high )/' build/ref_fast/xpic_rls_sky130.v > build/ref_fast/xpic_rls_sky130.v.new && mv build/ref_fast/xpic_rls_sky130.v.new build/ref_fast/xpic_rls_sky130.v'''
command = "make fast-ref-memory-map"
says    = "MEMORY MAP FAIL: u_apb_regs.u_version reads 0x0105 in IHP SG13G2 and 0x0005 in sky130"
needs   = ["build/xpic_rls_fast/synth.v", "build/ref_fast/xpic_rls_sky130.v"]
release = true

# ---------------------------------------------------------------------------
# Fault of the output comparison
# ---------------------------------------------------------------------------
# The comparison against the release 1.4 synthesis with the erratum patch
# alone, with one output of the layout netlist inverted. Its self-test
# (make fast-output-traces-selftest) adds a one-cycle shift, which must pass,
# and a dropped load. The release 1.4 reload of the held payload is a fault
# of the bench, not of an own check, and is kept as
# fast/faults/cdc_reload_in_apb_reset.patch.

[[fault]]
name    = "outputs_tap_data_inverted"
build   = "bash lp/faults/invert_output.sh build/xpic_rls_fast/final.v build/xpic_rls_fast/final.v.new && mv build/xpic_rls_fast/final.v.new build/xpic_rls_fast/final.v"
command = "make fast-output-traces"
says    = "FAIL  workload  set 1 of"
needs   = ["build/xpic_rls_fast/final.v", "build/xpic_rls_fast_base/synth.v"]
release = true

# ---------------------------------------------------------------------------
# Hand-off views kept in the repository
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fast/xpic_rls.lef"
built     = "build/handoff_fast/xpic_rls.lef"

[[rebuilt]]
committed = "views/fast/xpic_rls_*.lib"
built     = "build/handoff_fast/xpic_rls_*.lib"

[[rebuilt]]
committed = "views/fast/xpic_rls_pins.rst"
built     = "build/handoff_fast/xpic_rls_pins.rst"
