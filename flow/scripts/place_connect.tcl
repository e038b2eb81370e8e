# ============================================================================
# place_connect.tcl : regions, last repair and supply pins after placement
# ============================================================================

# With XPIC_REGIONS at 1, cells of the rotation units are moved into their
# regions and the others out, and all are legalized between placement
# blockages (regions.tcl). A free placement is legalized as it stands.
source $::env(XPIC_SCRIPTS)/regions.tcl
project_region_cells
legalize_in_regions

# Repair runs once more, because the moves and legalization lengthen some
# wires. Run e's legalization alone left a few long nets with 2 ns slews and
# -1.35 ns of slack. The new buffers are legalized within the regions too.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_last_gasp -max_iterations 300
project_region_cells
legalize_in_regions
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Timing-driven placement and repair add buffers after the grid was built,
# and the stock flow connects their supply pins only in the final report.
global_connect
