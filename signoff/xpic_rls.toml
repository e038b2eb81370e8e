# ============================================================================
# xpic_rls.toml : sign-off configuration of the xpic_rls block
# ============================================================================

include = "signoff/xpic_rls.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/xpic_rls/synth.v"
odb   = "build/xpic_rls/final.odb"
gds   = "build/xpic_rls/final.gds"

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
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the eight chains and the scan_out gates are added after synthesis"
