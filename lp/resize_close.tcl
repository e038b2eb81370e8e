# ============================================================================
# resize_close.tcl : legalization and routing after a resize
# ============================================================================

# ----------------------------------------------------------------------------
# Legalization of the resized cells
# ----------------------------------------------------------------------------
# Every cell that kept its master is locked, so only resized and new cells
# move. A smaller cell keeps its origin, and a larger one takes the nearest
# free sites.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && ![dict exists $resized $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set origins [dict create]
dict for {name master} $resized {
  dict set origins $name [[$block findInst $name] getLocation]
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name origin} $origins {
  if {[[$block findInst $name] getLocation] ne $origin} {
    incr moved
  }
}
puts "$stage_name: $moved resized cells moved by legalization"

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
# A smaller cell has other pin shapes, so every net on a resized cell is
# routed again.
set touched {}
dict for {name master} $resized {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$stage_name nets: [dict size $touched] rerouted, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stage_label}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/${stage_label}_route_drc.rpt \
                     -droute_end_iter $::env(XPIC_ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(XPIC_ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${stage_label}_antennas.log
puts "$stage_name: $rounds antenna rounds"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
puts "$stage_name: [expr {[clock seconds] - $start_time}] s from the first round to the database"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
