# ============================================================================
# patch_image.tcl : pictures of the spare cells and nets of the ECO
# ============================================================================

# The picture needs the GUI's renderer, which runs this file once more.
if {![info exists ::xpic_image_pass]} {
  set ::xpic_image_pass 1
  read_db $::env(RESULTS_DIR)/6_final.odb
  gui::show "source [file normalize [info script]]" false
  exit
}

source $::env(XPIC_FREEZE_PATCH)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

gui::set_display_controls "*"                        visible false
gui::set_display_controls "Layers/*"                 visible true
gui::set_display_controls "Instances/*"              visible true
gui::set_display_controls "Instances/Physical/*"     visible false
gui::set_display_controls "Nets/*"                   visible false
gui::set_display_controls "Shape Types/*"            visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar"           visible true

# Used spares, the changed registers and the rerouted nets
set cells {}
foreach gate $freeze_gates {
  lappend cells [lindex $gate 0]
}
set registers {}
foreach entry $freeze_registers {
  if {[lindex $entry 0] eq "new"} {
    lappend cells [lindex $entry 1]
  } else {
    lappend registers [lindex $entry 1]
  }
}
foreach name $cells {
  select -type Inst -name $name -highlight 0
}
foreach name $registers {
  select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 1
}
foreach name [split [string trim [read [open $::env(XPIC_FREEZE_NETS)]]] \n] {
  select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 2
}
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::clear_selections

gui::fit
save_image -width 1000 [file normalize $::env(REPORTS_DIR)/xpic_rls_freeze.png]

# Window round the used spares and the changed registers
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name [concat $cells $registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20 * $unit}]
set area [list [expr {($x0 - $margin) / double($unit)}] [expr {($y0 - $margin) / double($unit)}] \
               [expr {($x1 + $margin) / double($unit)}] [expr {($y1 + $margin) / double($unit)}]]
gui::zoom_to {*}$area
save_image -width 1000 -area $area [file normalize $::env(REPORTS_DIR)/xpic_rls_freeze_patch.png]
puts [format "Patch window %.0f,%.0f to %.0f,%.0f um" {*}$area]
