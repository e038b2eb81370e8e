# ============================================================================
# floorplan.tcl : release 1.3 floorplan with spare cell groups
# ============================================================================

source $::env(XPIC_SCRIPTS)/floorplan.tcl
source $::env(XPIC_SPARE_DIR)/spares.tcl

# The version cells were dont_touch for the tie fanout repair above. They
# are released until the power grid step has connected their supplies.
foreach inst [$block getInsts] {
  if {[string match $::env(XPIC_VERSION_PATTERN) [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
