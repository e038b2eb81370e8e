# ============================================================================
# xpic_rls_flow.sdc : release 1.5 constraints for the flow stages
# ============================================================================

source $::env(XPIC_CONSTRAINTS)/../../flow/constraints/xpic_rls_flow.sdc

# scan_en is held by case analysis in both sign-off modes, so its path into
# the clk_apb flops under the crossing bound is never a real one. At 8.0 ns
# that bound is shorter than the scan enable's input delay and tree, and the
# flow would spend its repair on it.
set_false_path -from [get_ports scan_en] -to [get_clocks clk_apb]
