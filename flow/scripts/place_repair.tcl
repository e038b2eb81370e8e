# ============================================================================
# place_repair.tcl : setup repair after global placement
# ============================================================================

# The stock flow repairs setup only once the tree is built. Repairing the
# long wires and wide fanouts here gives the detailed placer room for the new
# buffers and makes placed timing a fair measure of the RTL. Paths that stay
# over after 300 iterations are the RTL's, and more passes only cost time.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -max_iterations 300
report_worst_slack -max
report_tns

source $::env(XPIC_SCRIPTS)/regions.tcl
project_region_cells
