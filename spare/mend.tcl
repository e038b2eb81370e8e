# ============================================================================
# mend.tcl : named cells sized and named nets routed again
# ============================================================================

source $::env(XPIC_SCRIPTS)/parasitics.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XPIC_MEND_DB)
plain_names
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Each pair of XPIC_MEND_RESIZE is an instance and the master that it takes.
# Only the resized cells may move in legalization.
set resized {}
foreach {name master_name} $::env(XPIC_MEND_RESIZE) {
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "mend: $name $master_name is not in the database"
  }
  puts "Mend resize: $name [[$inst getMaster] getName] > $master_name"
  $inst swapMaster $master
  lappend resized $inst
}

set held {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set touched {}
foreach inst $resized {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::env(XPIC_MEND_REROUTE) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mend: net $name is not in the database"
  }
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Mend nets: [dict size $touched] routed again: [dict keys $touched]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, antennas and fill
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/mend_route_drc.rpt \
                     -droute_end_iter $::env(XPIC_ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(XPIC_ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/mend_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
