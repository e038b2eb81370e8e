# ============================================================================
# save_image.tcl : layout pictures of the ECO with its cells marked
# ============================================================================

# The picture needs the GUI's renderer, which runs this file once more.
if {![info exists ::xpic_image_pass]} {
  set ::xpic_image_pass 1
  read_db $::env(RESULTS_DIR)/6_final.odb
  gui::show "source [file normalize [info script]]" false
  exit
}

gui::set_display_controls "*"                        visible false
gui::set_display_controls "Layers/*"                 visible true
gui::set_display_controls "Instances/*"              visible true
gui::set_display_controls "Instances/Physical/*"     visible false
gui::set_display_controls "Nets/*"                   visible false
gui::set_display_controls "Shape Types/*"            visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar"           visible true

# Patch cells in one colour, the new registers in another
set registers {u_apb_regs/cmd_send_reg u_cdc/core_cmd_send_reg u_cdc/hold_send_reg
               u_cdc/send_pending_reg u_sequencer/send_armed_reg u_sequencer/send_pending_reg}
select -type Inst -name eco_resend_* -highlight 0
foreach name $registers {
  select -type Inst -name $name -highlight 1
}
gui::clear_selections

# Whole block, then a window round the patch
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
gui::fit
save_image -width 1000 [file normalize $::env(REPORTS_DIR)/xpic_rls_resend.png]

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_resend_* $name] && [lsearch -exact $registers $name] < 0} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20 * $unit}]
gui::zoom_to [expr {($x0 - $margin) / double($unit)}] [expr {($y0 - $margin) / double($unit)}] \
             [expr {($x1 + $margin) / double($unit)}] [expr {($y1 + $margin) / double($unit)}]
save_image -width 1000 -area [list [expr {($x0 - $margin) / double($unit)}] [expr {($y0 - $margin) / double($unit)}] \
  [expr {($x1 + $margin) / double($unit)}] [expr {($y1 + $margin) / double($unit)}]] \
  [file normalize $::env(REPORTS_DIR)/xpic_rls_resend_patch.png]
puts [format "Patch window %.0f,%.0f to %.0f,%.0f um" [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] \
  [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}]]
