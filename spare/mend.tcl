# ============================================================================
# mend.tcl : named cells and pins mended, their nets rerouted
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
# Only the resized, added and moved cells move in legalization.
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

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Each pair of XPIC_MEND_BUFFER is an instance and the master of a buffer
# that is placed beside it and takes every load of its output. The names are
# given without the escapes of the database.
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  return NULL
}

set buffers {}
set buffer_pairs [expr {[info exists ::env(XPIC_MEND_BUFFER)] ? $::env(XPIC_MEND_BUFFER) : ""}]
foreach {name master_name} $buffer_pairs {
  set inst   [find_instance $block $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "mend: $name $master_name is not in the database"
  }
  set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}
  }] ""]
  set output [lindex $outputs 0]
  if {[llength $outputs] != 1 || [llength [[$output getNet] getBTerms]]} {
    error "mend: $name has no single output net without ports"
  }
  set net    [$output getNet]
  set index  [llength $buffers]
  set buffer [odb::dbInst_create $block $master mend_buffer_$index]
  set branch [odb::dbNet_create $block mend_buffer_net_$index]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "Mend buffer: $master_name after $name on [$net getName], [llength [$branch getITerms]] pins on [$branch getName]"
  lappend buffers $buffer
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pair of XPIC_MEND_CONNECT is an instance pin and the net that it
# moves to. Both nets are routed again.
set moved_nets {}
set connect_pairs [expr {[info exists ::env(XPIC_MEND_CONNECT)] ? $::env(XPIC_MEND_CONNECT) : ""}]
foreach {pin_name net_name} $connect_pairs {
  set inst  [find_instance $block [file dirname $pin_name]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
  set net   [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "mend: $pin_name $net_name is not in the database"
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts "Mend pin: $pin_name from [$old_net getName] to $net_name"
  lappend moved_nets $old_net $net
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
# Each triple of XPIC_MEND_MOVE is an instance and the point in microns that
# it moves to; legalization then puts it on the nearest free site. Its nets
# are routed again.
set moved {}
set move_triples [expr {[info exists ::env(XPIC_MEND_MOVE)] ? $::env(XPIC_MEND_MOVE) : ""}]
foreach {name x y} $move_triples {
  set inst [find_instance $block $name]
  if {$inst eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "mend: move $name $x $y names no instance and point"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  puts "Mend move: $name to $x $y"
  lappend moved $inst
}

set held {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && $inst ni $buffers && $inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst [concat $resized $buffers $moved] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $moved_nets {
  dict set touched [$net getName] $net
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
