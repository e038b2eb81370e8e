# ============================================================================
# version_keep.tcl : keep the release field's tie cells
# ============================================================================

# The floorplan step gives every tie load a tie cell of its own and drops
# the original, so the version cells would lose their names. dont_touch keeps
# them, and a metal change can then set any bit.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(XPIC_VERSION_PATTERN) [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 16} {
  error "version_keep: $kept tie cells match $::env(XPIC_VERSION_PATTERN), 16 expected"
}
puts "Version field: $kept tie cells kept"
