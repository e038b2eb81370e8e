# ============================================================================
# splice_wires.tcl : routed changed nets written into the patched database
# ============================================================================

read_db $::env(XPIC_FREEZE_PATCHED).odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# Junction numbers of the routed session map to those that the encoder gives
# here, since branches refer to them.
# Held nets that blocked a pin were released and routed again with the rest
set released {}
if {[file exists $::env(XPIC_FREEZE_RELEASED)]} {
  foreach name [split [string trim [read [open $::env(XPIC_FREEZE_RELEASED)]]] \n] {
    dict set released $name 1
  }
}
set in [open $::env(XPIC_FREEZE_WIRES)]
set spliced 0
while {[gets $in line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Splice: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    if {![dict exists $released $name]} {
      error "Splice: $name still has a wire"
    }
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [$tech findLayer [lindex $step 1]]
        if {[lindex $step 1] in $::env(XPIC_FREEZE_HELD_LAYERS)} {
          error "Splice: $name has a wire on held layer [lindex $step 1]"
        }
        $encoder newPath $layer [lindex $step 2]
      }
      junction { $encoder newPath [dict get $ids [lindex $step 1]] [lindex $step 2] }
      point    { dict set ids [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 end]] }
      rect     { $encoder addRect {*}[lrange $step 1 end] }
      tech_via {
        set via [$tech findVia [lindex $step 2]]
        if {$via eq "NULL"} {
          error "Splice: no via [lindex $step 2]"
        }
        dict set ids [lindex $step 1] [$encoder addTechVia $via]
      }
      via {
        set via [$block findVia [lindex $step 2]]
        if {$via eq "NULL"} {
          error "Splice: no block via [lindex $step 2]"
        }
        dict set ids [lindex $step 1] [$encoder addVia $via]
      }
    }
  }
  $encoder end
  incr spliced
}
close $in
puts "Splice: $spliced nets, [dict size $released] of them released held nets"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A diode would be a new cell, so a violation stops the ECO.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/freeze_antennas.log]
if {$violations} {
  error "Splice: $violations antenna violations, see $::env(REPORTS_DIR)/freeze_antennas.log"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
