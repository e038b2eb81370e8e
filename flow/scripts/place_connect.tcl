# ============================================================================
# place_connect.tcl : last setup repair and supply pins after placement
# ============================================================================

# Legalization moves the buffers that the repair after global placement
# inserted, and left a few long nets of run e with 2 ns slews and -1.35 ns of
# slack against -0.01 ns before it. Repair once more here and legalize only
# the cells that this adds or resizes.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_last_gasp -max_iterations 300
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Timing-driven placement and repair add buffers after the grid was built,
# and the stock flow connects their supply pins only in the final report.
global_connect
