# ============================================================================
# save_image.tcl : layout picture of a stage
# ============================================================================

set stage [expr {[info exists ::env(XPIC_STAGE)] ? $::env(XPIC_STAGE) : "3_place"}]

# The picture needs the GUI's renderer, which runs this file once more.
if {![info exists ::xpic_image_pass]} {
  set ::xpic_image_pass 1
  read_db $::env(RESULTS_DIR)/$stage.odb
  gui::show "source [file normalize [info script]]" false
  exit
}

gui::fit
gui::set_display_controls "*"                        visible false
gui::set_display_controls "Layers/*"                 visible true
gui::set_display_controls "Instances/*"              visible true
gui::set_display_controls "Instances/Physical/*"     visible false
gui::set_display_controls "Nets/*"                   visible false
gui::set_display_controls "Shape Types/*"            visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar"           visible true

# Routed stages show the clock wiring and nothing else of the routing
if {$stage ne "3_place"} {
  gui::set_display_controls "Nets/Clock"             visible true
  gui::set_display_controls "Shape Types/Routing/*"  visible true
}

# The clock view (XPIC_IMAGE_VIEW = clocks) shows the tree's cells and the
# clock wiring alone, without the unit colours
set view [expr {[info exists ::env(XPIC_IMAGE_VIEW)] ? $::env(XPIC_IMAGE_VIEW) : "cells"}]
if {$view eq "clocks"} {
  gui::set_display_controls "Instances/*"                     visible false
  gui::set_display_controls "Instances/StdCells/*"            visible false
  gui::set_display_controls "Instances/StdCells/*/*"          visible false
  gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
  gui::set_display_controls "Nets/Clock"                      visible true
  gui::set_display_controls "Shape Types/Routing/*"           visible true
}

# The spare view (XPIC_IMAGE_VIEW = spares) shows the spare cells and the
# version field's tie cells in highlight colours over the plain cells
if {$view eq "spares"} {
  select -type Inst -name $::env(XPIC_SPARE_PATTERN) -highlight 1
  select -type Inst -name $::env(XPIC_VERSION_PATTERN) -highlight 3
}

# Units in highlight colours, so that the floorplan regions show
set units [expr {$view in {clocks spares} ? {} : {
  0 {u_cell\[0\]*}
  1 {u_cell\[1\]*}
  2 {u_vectoring*}
  3 {u_filter*}
  4 {u_history*}
  5 {u_apb_regs* u_cdc* u_rst_*}
  6 {u_sequencer* u_tapload*}
}}]
foreach {group patterns} $units {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}
gui::clear_selections

set image [file normalize $::env(REPORTS_DIR)/xpic_rls_$stage[expr {$view eq "cells" ? "" : "_$view"}].png]
save_image -width 1000 $image
puts "Image $image"
