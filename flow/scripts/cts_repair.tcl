# ============================================================================
# cts_repair.tcl : constraints read again after the tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built. The stock flow's SDC_FILE is unset by
# now, so the constraints are found through XPIC_CONSTRAINTS.
set ::clock_tree_built 1
source $::env(XPIC_CONSTRAINTS)/xpic_rls_flow.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
