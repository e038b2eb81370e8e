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
