# ============================================================================
# eco_resend.tcl : SEND logic patched into the routed release 1.0 layout
# ============================================================================

source $::env(XPIC_SCRIPTS)/parasitics.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XPIC_RESEND_DB)
plain_names
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
set spefs $::env(RESULTS_DIR)/eco_before
read_corner_spefs $spefs
set ::clock_tree_built 1
source $::env(XPIC_CONSTRAINTS)/xpic_rls_flow.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $spefs
require_annotation

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# State before the patch
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins [lmap pin [$net getITerms] { $pin getName }]
  foreach port [$net getBTerms] { lappend pins [$port getName] }
  return [lsort $pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Endpoints under the repair margins before the patch, with their slack
proc endpoint_slacks {side margin} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $slacks
}
set slack_before [dict create \
  setup [endpoint_slacks max $::env(SETUP_SLACK_MARGIN)] \
  hold  [endpoint_slacks min $::env(HOLD_SLACK_MARGIN)]]

remove_fillers
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set original_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set original_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells of the patch
# ----------------------------------------------------------------------------
# resend_registers and resend_gates come from the patched synthesis
# (cones.py). Gates take new names, registers keep theirs, and a new register
# becomes the scan flop that scan insertion would have made of it.
source $::env(XPIC_RESEND_CONES)

# Bus bits are escaped in the database's names (weight\[3\]_reg)
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set scan_master [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set added {}

proc new_name {name} {
  return "eco_resend_[string map {/ _} $name]"
}

proc create_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

foreach entry $resend_registers {
  lassign $entry kind name master pins
  if {$kind eq "new"} {
    if {![dict exists $scan_master $master]} {
      error "ECO: no scan flop for $master of $name"
    }
    create_inst [dict get $scan_master $master] $name
  } elseif {[find_inst $name] eq "NULL"} {
    error "ECO: changed register $name is not in the database"
  }
}
foreach entry $resend_gates {
  lassign $entry name master pins
  create_inst $master [new_name $name]
}

# Output net of a register pin, made for a new register
proc pin_net {inst_name pin_name} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [patch_net "eco_resend_[string map {/ _} $inst_name]_[string tolower $pin_name]"]
  }
  return [$iterm getNet]
}

# Net of an input port behind its port buffer
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

set tie_count 0
proc source_net {source} {
  switch [lindex $source 0] {
    net   { return [patch_net [lindex $source 1]] }
    pin   { return [pin_net [lindex $source 1] [lindex $source 2]] }
    port  { return [port_net [lindex $source 1]] }
    const {
      set master [expr {[lindex $source 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set port   [expr {[lindex $source 1] ? "L_HI" : "L_LO"}]
      set tie [create_inst $master "eco_resend_tie_[incr ::tie_count]"]
      set net [patch_net "eco_resend_tie_net_$::tie_count"]
      [$tie findITerm $port] connect $net
      return $net
    }
  }
  error "ECO: unknown source $source"
}

foreach entry $resend_gates {
  lassign $entry name master pins
  set inst [$block findInst [new_name $name]]
  foreach pin $pins {
    set iterm [$inst findITerm [lindex $pin 0]]
    $iterm connect [source_net [lrange $pin 1 end]]
  }
}

# ----------------------------------------------------------------------------
# Register inputs
# ----------------------------------------------------------------------------
# A changed register's old next-state net loses the register, and the gates
# that fed only that net are swept below.
set cut_nets {}
set new_registers {}
foreach entry $resend_registers {
  lassign $entry kind name master pins
  set inst [find_inst $name]
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    set source   [lrange $pin 1 end]
    set iterm    [$inst findITerm $pin_name]
    if {[lindex $source 0] eq "sibling"} {
      if {$pin_name eq "CLK"} continue
      set sibling [find_inst [lindex $source 1]]
      $iterm connect [[$sibling findITerm [lindex $source 2]] getNet]
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend cut_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [source_net $source]
  }
  if {$kind eq "new"} {
    lappend new_registers $entry
  }
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate is dead when none of its outputs has a load or a port. Sequential
# cells, macros, clock tree cells and the patch itself are never swept.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_names {}
set queue $cut_nets
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[loaded $net]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$net getSigType] eq "CLOCK"
      || [lsearch -exact $added $inst] >= 0} continue
  set inputs {}
  set live 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && $other ne $net && [loaded $other]} {
      set live 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$live} continue
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  if {[$net getBTerms] eq "" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
puts "ECO sweep: [llength $removed_names] dead cells removed"
foreach name [lsort $removed_names] {
  puts "ECO removed: $name"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of the placed cells that it connects to.
# Cells joined only to other new cells follow in a second pass.
proc neighbour_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      if {[[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set spot [neighbour_mean $inst]
    if {$spot ne ""} {
      $inst setLocation {*}$spot
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

# ----------------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------------
# As in the release 1.0 ECO, a new clock pin takes the nearest buffer of the
# same root (the port or the same clock gate) whose output has room under
# the fanout limit of 8, no SRAM in between and only register loads, so the
# pin lands on a leaf of the tree at a leaf's arrival. Where no such buffer
# lies within the tree builder's buffer distance, a new leaf buffer beside
# the register is driven from the nearest buffer one level above the leaves
# of that root that has room, and takes the nearest leaf buffer's size.
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc crosses_macro {x0 y0 x1 y1} {
  foreach box $::macros {
    if {[$box xMin] < max($x0, $x1) && [$box xMax] > min($x0, $x1)
        && [$box yMin] < max($y0, $y1) && [$box yMax] > min($y0, $y1)} {
      return 1
    }
  }
  return 0
}

# Leaf buffers of each clock root: buffers whose loads are all clock pins
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![repeater [$driver getInst]]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [repeater [$iterm getInst]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    dict lappend leaves [clock_root $net] $driver
  }
}

# Buffers one level above the leaves, which can drive a new leaf
set parents [dict create]
dict for {root outputs} $leaves {
  set seen {}
  foreach output $outputs {
    foreach iterm [[$output getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && [repeater [$driver getInst]] && ![dict exists $seen [$driver getName]]} {
        dict set seen [$driver getName] 1
        dict lappend parents $root $driver
      }
    }
  }
}

set fanout_limit 8
set reach [expr {$::env(CTS_BUF_DISTANCE) * [$block getDbUnitsPerMicron]}]
set leaf_buffers 0
set clock_log {}
foreach entry $new_registers {
  lassign $entry kind name master pins
  set inst [$block findInst $name]
  foreach pin $pins {
    if {[lindex $pin 0] eq "CLK"} {
      set sibling [find_inst [lindex $pin 2]]
    }
  }
  set root [clock_root [[$sibling findITerm CLK] getNet]]
  if {![dict exists $leaves $root]} {
    error "ECO: clock root $root of $name has no leaf buffer"
  }
  lassign [$inst getLocation] pin_x pin_y
  set best ""
  set nearest ""
  foreach output [dict get $leaves $root] {
    lassign [[$output getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[crosses_macro $x $y $pin_x $pin_y]} continue
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $output]
    }
    if {$distance > $reach || [llength [[$output getNet] getITerms]] > $fanout_limit} continue
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $output]
    }
  }
  if {$best ne ""} {
    set net [[lindex $best 1] getNet]
    [$inst findITerm CLK] connect $net
    lappend clock_log [format "%s on %s, %.1f um away" $name [$net getName] \
      [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
    continue
  }
  set parent ""
  foreach output [dict get $parents $root] {
    set net [$output getNet]
    if {[llength [$net getITerms]] > $fanout_limit} continue
    lassign [[$output getInst] getLocation] x y
    if {[crosses_macro $x $y $pin_x $pin_y]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$parent eq "" || $distance < [lindex $parent 0]} {
      set parent [list $distance $output]
    }
  }
  if {$parent eq "" || $nearest eq ""} {
    error "ECO: no buffer of the clock root $root has room for $name"
  }
  set model [[lindex $nearest 1] getInst]
  set parent_net [[lindex $parent 1] getNet]
  set buffer [create_inst [[$model getMaster] getName] "eco_resend_clock_buffer_[incr leaf_buffers]"]
  set branch [patch_net "eco_resend_clock_net_$leaf_buffers"]
  $branch setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm connect $parent_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $branch
      dict lappend leaves $root $iterm
    }
  }
  [$inst findITerm CLK] connect $branch
  lappend clock_log "$name on a new leaf buffer [$buffer getName] beside it"
}
foreach line $clock_log {
  puts "ECO clock: $line"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A new flop goes into the chain of the nearest flop of its clock root, just
# ahead of it: it takes that flop's scan input and scan enable, and feeds its
# scan input. The chain's ends and order otherwise stay as they were.
set scan_log {}
foreach entry $new_registers {
  lassign $entry kind name master pins
  set inst [$block findInst $name]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] pin_x pin_y
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other findITerm SCD] eq "NULL"} continue
    if {[lsearch -exact $added $other] >= 0} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop shares the clock root $root of $name"
  }
  set next [lindex $best 1]
  set scan_in [[$next findITerm SCD] getNet]
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [pin_net $name Q]
  lappend scan_log "$name ahead of [$next getName]"
}
foreach line $scan_log {
  puts "ECO scan: $line"
}

# ----------------------------------------------------------------------------
# Timing repair on the placed patch
# ----------------------------------------------------------------------------
# Every net of release 1.0 that the patch left alone is dont_touch, so
# repair works only on the patch's nets: it sizes their cells and buffers
# them. Setup is repaired by sizing, as in the release 1.0 ECO, because
# rebuffering stops on the partial global routes of a routed database
# (RSZ-0074). The flow SDC leaves scan_en free, so hold is repaired on the
# shift paths of the new flops too.
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $original_pins $name] && [dict get $original_pins $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO repair: [llength $held_nets] nets of release 1.0 held"

# An endpoint under a margin whose paths there are all of release 1.0, and
# whose slack is no worse than before the patch, is kept out of this repair
# by an exception of this session alone, because it was signed off with
# release 1.0 and its nets are held. Any other endpoint under a margin is
# repaired: one on a path through the patch, and one of release 1.0 that the
# patch made worse (a leaf buffer with a new sink, a net with a new load),
# whose path nets are released for the repair.
set patch_cells [dict create]
foreach inst $added {
  dict set patch_cells [$inst getName] 1
}
proc through_patch {end} {
  foreach point [get_property $end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[dict exists $::patch_cells [[$iterm getInst] getName]]} {
      return 1
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      return 1
    }
  }
  return 0
}
proc release_path {end} {
  foreach point [get_property $end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}
foreach {side margin label} [list max $::env(SETUP_SLACK_MARGIN) setup min $::env(HOLD_SLACK_MARGIN) hold] {
  set before [dict get $slack_before $label]
  set verdict [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
                 -endpoint_path_count 10] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![dict exists $verdict $endpoint]} {
      set slack [get_property $end slack]
      set kept [expr {[dict exists $before $endpoint] && $slack >= [dict get $before $endpoint] - 0.001}]
      dict set verdict $endpoint [list [expr {$kept ? "old" : "worse"}] [get_property $end endpoint] $end]
    }
    if {[through_patch $end]} {
      dict set verdict $endpoint [list patch [get_property $end endpoint] $end]
    }
  }
  # Paths are read before any exception changes the timing graph
  set counts [dict create patch 0 worse 0 old 0]
  dict for {endpoint entry} $verdict {
    lassign $entry kind pin end
    dict incr counts $kind
    if {$kind eq "worse"} {
      release_path $end
      puts "ECO repair: $label at $endpoint worse than before the patch"
    }
  }
  dict for {endpoint entry} $verdict {
    lassign $entry kind pin end
    if {$kind eq "old"} {
      set_false_path -$label -to $pin
    }
  }
  puts [format "ECO repair: %s under %s ns at %d endpoints through the patch, %d of release 1.0 made worse, %d of release 1.0 left alone" \
    $label $margin [dict get $counts patch] [dict get $counts worse] [dict get $counts old]]
}

repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set inserted {}
set resized {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    lappend inserted $inst
  } elseif {[dict get $original $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Buffers that repair added take the patch's prefix too, so the frozen
# check can name every added cell by one pattern.
set registers [lmap entry $resend_registers { lindex $entry 1 }]
set repair_count 0
foreach inst $inserted {
  set name [$inst getName]
  if {![string match eco_resend_* $name] && [lsearch -exact $registers $name] < 0} {
    $inst rename "eco_resend_repair_[incr repair_count]"
  }
}
puts "ECO cells: [llength $inserted] added, [llength $resized] resized, [llength $removed_names] removed"
foreach inst $inserted {
  puts "ECO added: [$inst getName] [[$inst getMaster] getName]"
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
set touched {}
foreach inst [concat $inserted $resized] {
  foreach pin [$inst getITerms] {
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
puts "ECO nets: [dict size $touched] rerouted, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                     -droute_end_iter $::env(XPIC_ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(XPIC_ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
write_db $::env(RESULTS_DIR)/6_1_fill.odb
