# ============================================================================
# macro_place_post.tcl : spares fixed again after the macro placer
# ============================================================================

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(XPIC_SPARE_PATTERN) [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Spares: $fixed cells fixed"
