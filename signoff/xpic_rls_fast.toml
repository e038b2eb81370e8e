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

