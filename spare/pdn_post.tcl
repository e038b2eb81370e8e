# ============================================================================
# pdn_post.tcl : dont_touch on spares and version cells, supplies checked
# ============================================================================

# global_connect skips dont_touch cells, so the flag is set only here, once
# the grid step has connected every supply pin. A dont_touch flop stops the
# tree builder, so the spare flops stay free and are fixed instead.
set block [ord::get_db_block]
set kept  0
set open  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set spare   [string match $::env(XPIC_SPARE_PATTERN) $name]
  set version [string match $::env(XPIC_VERSION_PATTERN) $name]
  if {!$spare && !$version} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "$name/[[$iterm getMTerm] getName]"
    }
  }
  if {$version || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match $::env(XPIC_SPARE_PATTERN) [$net getName]]} {
    $net setDoNotTouch 1
  }
}
if {[llength $open]} {
  error "pdn_post: [llength $open] supply pins open, first [lrange $open 0 4]"
}
puts "Spares and version cells: $kept dont_touch, supplies connected"
