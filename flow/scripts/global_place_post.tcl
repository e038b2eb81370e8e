# ============================================================================
# global_place_post.tcl : regions, SRAM-side flops and scan after global placement
# ============================================================================

source $::env(XPIC_SCRIPTS)/regions.tcl
project_region_cells

# ----------------------------------------------------------------------------
# Flops at the SRAM pins
# ----------------------------------------------------------------------------
# A flop that only captures an SRAM output, or only drives an SRAM input, is
# moved beside its pin, just beyond the pin edge's keep-out. Left where the
# global placer put them, history A_DOUT pins of run j drove up to 91 fF
# against their limit of 64 fF.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clearance [expr {round(($::env(XPIC_PIN_HALO) + 1.0) * $dbu)}]
set pin_flops 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $macro} { lappend others $iterm }
    }
    if {[llength $others] != 1 || [llength [$net getBTerms]]} continue
    set flop [[lindex $others 0] getInst]
    if {[$flop findITerm SCD] eq "NULL" && [$flop findITerm D] eq "NULL"} continue
    set pin_box [$pin getBBox]
    set height  [[$flop getMaster] getHeight]
    if {[$macro getOrient] eq "MX"} {
      set y [expr {[$box yMax] + $clearance}]
    } else {
      set y [expr {[$box yMin] - $clearance - $height}]
    }
    $flop setLocation [$pin_box xMin] $y
    incr pin_flops
  }
}
puts "Flops moved beside their SRAM pins: $pin_flops"

source $::env(XPIC_SCRIPTS)/scan_stitch.tcl
