# ============================================================================
# check_global_route.tcl : signal nets kept off the SRAMs after global route
# ============================================================================

set stage [expr {[info exists ::env(XPIC_STAGE)] ? $::env(XPIC_STAGE) : "5_1_grt"}]
puts "Global route check of $stage"
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A guide crosses an SRAM where it overlaps the SRAM less one global-route
# cell (7.2 um) along each edge, since the cells need not align with the
# edges, and less two along the pin edge, which pin access uses.
set edge_band [expr {round(7.2 * $dbu)}]
set pin_band  [expr {round(14.4 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] + $edge_band}]
  set y2 [expr {[$box yMax] - $edge_band}]
  if {[$inst getOrient] eq "MX"} {
    set y2 [expr {$y2 - $pin_band}]
  } else {
    set y1 [expr {$y1 + $pin_band}]
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] + $edge_band}] $y1 [expr {[$box xMax] - $edge_band}] $y2]
}

set routed   0
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr routed
  set crosses ""
  foreach guide $guides {
    set box [$guide getBox]
    foreach keepout $keepouts {
      lassign $keepout macro x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        set crosses "[$net getName] over $macro on [[$guide getLayer] getName]"
        break
      }
    }
    if {$crosses ne ""} break
  }
  if {$crosses ne ""} { lappend crossing $crosses }
}

if {!$routed} {
  puts "  FAIL  sram_crossings         no net has global-route guides"
  exit 1
}
set passed [expr {[llength $crossing] == 0}]
puts [format "  %s  sram_crossings         %d of %d routed nets cross an SRAM %s" \
  [expr {$passed ? "PASS" : "FAIL"}] [llength $crossing] $routed [lrange $crossing 0 2]]
exit [expr {$passed ? 0 : 1}]
