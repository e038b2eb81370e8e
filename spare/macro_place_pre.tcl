# ============================================================================
# macro_place_pre.tcl : spares movable while the macro placer runs
# ============================================================================

# The macro placer stops on a fixed standard cell in its area (MPL-0050),
# although every macro is already fixed, so the spares are PLACED for the
# step and fixed again after it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(XPIC_SPARE_PATTERN) [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
