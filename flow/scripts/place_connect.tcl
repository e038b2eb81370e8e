# ============================================================================
# place_connect.tcl : supply pins of cells added during placement
# ============================================================================

# Timing-driven placement and repair add buffers after the grid was built,
# and the stock flow connects their supply pins only in the final report.
global_connect
