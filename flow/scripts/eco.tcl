# ============================================================================
# eco.tcl : timing repair and incremental routing of the routed design
# ============================================================================

source $::env(XPIC_SCRIPTS)/parasitics.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XPIC_ECO_SOURCE)/6_final.odb
plain_names
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SPEF files were extracted from this database in a session of their own,
# because extraction drops the router's patches from the database it reads.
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
report_tns

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins [lmap pin [$net getITerms] { $pin getName }]
  foreach port [$net getBTerms] { lappend pins [$port getName] }
  return [lsort $pins]
}

remove_fillers
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set original_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set original_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Core clock skew at the slow corner
# ----------------------------------------------------------------------------
# The tree builder clusters sinks without regard to the routing blockages
# over the SRAMs, so a clock net can join a driver on one side of a bank to a
# load on the other. Its wire then runs round the bank through the centre gap
# and gives that load a slow edge. In run x the tap-load leaf got 1.9 mm of
# wire and a 0.41 ns edge at slow, and its registers came 0.23 ns after the
# other leaves of the net. Every pin of the core clock tree with such an edge
# moves to the nearest buffer of the same tree that has a free output, no
# SRAM in between and loads that arrive earlier. A move is kept only if its
# registers arrive earlier, no register arrives later than the latest and
# none earlier than the earliest.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeater_kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind ""
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::repeater_kinds $master $kind
  }
  return [dict get $::repeater_kinds $master]
}
set repeater_kinds [dict create]

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# First cell above a buffer that is not a repeater (a clock gate or the
# port), with the polarity on the way
proc clock_root {inst} {
  set inverted 0
  while {[set kind [repeater_cell $inst]] ne ""} {
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set input  [input_iterm $inst]
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      return [list [[lindex [[$input getNet] getBTerms] 0] getName] $inverted]
    }
    set inst [$driver getInst]
  }
  return [list [$inst getName] $inverted]
}

proc below {inst ancestor} {
  while {[repeater_cell $inst] ne ""} {
    if {$inst eq $ancestor} {
      return 1
    }
    set driver [net_driver [[input_iterm $inst] getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# Register clock pins fed through a pin, across buffers and clock gates
proc registers_below {iterm} {
  set inst   [$iterm getInst]
  set output [output_iterm $inst]
  if {$output eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    return [list [get_pins [$iterm getName]]]
  }
  set registers {}
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output} {
      lappend registers {*}[registers_below $load]
    }
  }
  return $registers
}

proc core_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc latest_arrival {pins} {
  tcl::mathfunc::max 0.0 {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

# Arrivals and edges are the latest over the loaded corners, which are the
# slow corner's. Arrivals carry the SDC's late derate, which scales every
# clock path alike, so spreads are divided by it before they are compared
# with the target. The target stays 50 ps under the specification's 0.6 ns
# for the wires that the estimate leaves out. Every other pin of run x's tree had an edge under
# 0.22 ns at slow, so one over 0.25 ns marks a detour.
set late_derate  1.05
set skew_target  0.55
# A release that balances its tree on extracted wires before the ECO turns
# the moves off (XPIC_ECO_CLOCK_MOVES = 0).
set edge_limit   [expr {[info exists ::env(XPIC_ECO_CLOCK_MOVES)] && !$::env(XPIC_ECO_CLOCK_MOVES) ? 1e9 : 0.25}]
set fanout_limit 8
set reach        [expr {$::env(CTS_BUF_DISTANCE) * [$block getDbUnitsPerMicron]}]

lassign [core_arrivals] earliest latest
set skew_before [expr {($latest - $earliest) / $late_derate}]

# Clock tree pins with slow edges
set core_pins [dict create]
foreach pin [all_registers -clock_pins -clock clk_core] {
  dict set core_pins [get_full_name $pin] 1
}
set edge_pins {}
set buffers   {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  if {[repeater_cell [$driver getInst]] eq "buffer"} {
    lappend buffers $driver
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [get_property [get_pins [$iterm getName]] slew_max_rise] <= $edge_limit} continue
    set registers {}
    foreach register [registers_below $iterm] {
      if {[dict exists $core_pins [get_full_name $register]]} {
        lappend registers $register
      }
    }
    if {[llength $registers]} {
      lappend edge_pins [list [latest_arrival $registers] $iterm $registers]
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set moved_pins 0
set changed_nets {}
foreach entry [lsort -real -decreasing -index 0 $edge_pins] {
  lassign $entry group_latest iterm registers
  set name        [$iterm getName]
  set pin_arrival [get_property [get_pins $name] arrival_max_rise]
  set old_net     [$iterm getNet]
  set root        [clock_root [[net_driver $old_net] getInst]]
  lassign [[$iterm getInst] getLocation] pin_x pin_y

  set candidates {}
  foreach output $buffers {
    set inst [$output getInst]
    set net  [$output getNet]
    if {$net eq $old_net || [llength [$net getITerms]] > $fanout_limit} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} continue
    set blocked 0
    foreach box $macros {
      if {[$box xMin] < max($x, $pin_x) && [$box xMax] > min($x, $pin_x)
          && [$box yMin] < max($y, $pin_y) && [$box yMax] > min($y, $pin_y)} {
        set blocked 1
      }
    }
    if {$blocked || [clock_root $inst] ne $root || [below $inst [$iterm getInst]]} continue
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $output} {
        lappend loads [get_pins [$load getName]]
      }
    }
    set load_arrival [latest_arrival $loads]
    if {$load_arrival >= $earliest && $load_arrival < $pin_arrival} {
      lappend candidates [list $distance $net]
    }
  }

  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    $iterm disconnect
    $iterm connect $net
    lassign [core_arrivals] trial_earliest trial_latest
    if {[latest_arrival $registers] < $group_latest && $trial_latest <= $latest && $trial_earliest >= $earliest} {
      set latest $trial_latest
      incr moved_pins
      lappend changed_nets [$old_net getName] [$net getName]
      puts [format "Clock pin %s moved from %s to %s, latest register %.3f ns before and %.3f after" \
        $name [$old_net getName] [$net getName] [expr {$group_latest / $late_derate}] \
        [expr {[latest_arrival $registers] / $late_derate}]]
      break
    }
    $iterm disconnect
    $iterm connect $old_net
  }
}

# The skew after the moves is an estimate. A moved pin takes its new driver's
# arrival without wire, and the net that it left keeps its old wire, until
# both are routed again below.
lassign [core_arrivals] earliest latest
set skew_after [expr {($latest - $earliest) / $late_derate}]
puts [format "Core clock skew at slow: %d pins with edges over %.2f ns, %d moved, %d nets changed, skew %.3f ns before and %.3f ns after (estimate, target %.2f ns)" \
  [llength $edge_pins] $edge_limit $moved_pins [llength [lsort -unique $changed_nets]] $skew_before $skew_after $skew_target]
if {$skew_after > $skew_target} {
  puts "Core clock skew at slow is over its target of $skew_target ns after the moves"
}

# ----------------------------------------------------------------------------
# Clock pins with slow edges
# ----------------------------------------------------------------------------
# A register that the tree builder hung on a leaf net across an SRAM gets a
# long detour, and its clock pin a slow edge (175 ps at typical in run u,
# against 150 ps). The register pins of each such net move behind a buffer
# of their own, placed among them.
set clock_slew_limit 0.140
set slow_pins [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input && is_clock == 1"] {
  set cell [lindex [get_lib_cells */[get_property [sta::Pin_instance $pin] ref_name]] 0]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
  sta::redirect_string_begin
  report_slews -scenes typ -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "ECO: no typical slew for [get_full_name $pin]: $text"
  }
  if {max($rise, $fall) > $clock_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
dict for {name pins} $slow_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $clock_buffer "clock_slew_buffer_$count"]
  set branch [odb::dbNet_create $block "clock_slew_net_$count"]
  $branch setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm X] connect $branch
  incr count
}
puts "Clock pins over $clock_slew_limit ns at typical: [llength [concat {*}[dict values $slow_pins]]] on $count nets, each net given a buffer"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The global routes kept in a routed database cover only part of some nets.
# Rebuffering stops on them (RSZ-0074) and buffer removal crashes in the same
# trees, so setup is repaired by sizing, pin swaps and cloning.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -verbose

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# A cell south of a bank whose loads lie north of it drives a wire round the
# bank through the centre gap, up to 380 fF against 300 fF in run w.
# A release that repairs slew and capacitance after the ECO, on extracted
# wires, leaves this repair out (XPIC_ECO_REPAIR_DESIGN = 0).
if {![info exists ::env(XPIC_ECO_REPAIR_DESIGN)] || $::env(XPIC_ECO_REPAIR_DESIGN)} {
  repair_design -verbose
}

# ----------------------------------------------------------------------------
# Hold endpoints and their clocks
# ----------------------------------------------------------------------------
# A hold miss whose capture clock arrives more than the specification's skew
# limit after the mean is the clock tree's fault, and a delay buffer would only
# hide it. Each such endpoint is listed and kept out of the repair by a hold
# false path in this session alone. The stage's SDC is the routed one.
set skew_limit 0.6
set hold_report [open $::env(REPORTS_DIR)/eco_hold_clocks.txt w]
puts $hold_report [format "%-6s %8s %8s %8s %8s %-7s %s" corner slack launch capture mean action endpoint]
set skipped {}
set repaired {}
foreach corner $::env(CORNERS) {
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
  }
  set ends [find_timing_paths -corner $corner -path_delay min -slack_max 0 \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set clock    [get_name [$end target_clk]]
    set start    [[$end path] start_path]
    set launch   [expr {$start eq "NULL" ? 0.0 : [sta::time_sta_ui [$start arrival]]}]
    set capture  [sta::time_sta_ui [$end target_clk_delay]]
    set mean     [dict get $means $clock]
    set action   [expr {$capture - $mean > $skew_limit ? "skip" : "repair"}]
    puts $hold_report [format "%-6s %8.3f %8.3f %8.3f %8.3f %-7s %s" $corner \
                         [get_property $end slack] $launch $capture $mean $action $endpoint]
    if {$action eq "skip"} {
      dict set skipped $endpoint [get_property $end endpoint]
    } else {
      dict set repaired $endpoint 1
    }
  }
}
close $hold_report
foreach endpoint [dict keys $skipped] {
  dict unset repaired $endpoint
}
puts "Hold endpoints: [dict size $repaired] to repair, [dict size $skipped] skipped for a late capture clock"

dict for {name endpoint} $skipped {
  set_false_path -hold -to $endpoint
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------
# Every cell that the repair left alone is locked, so only the new and
# resized ones move.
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
set removed 0
dict for {name master} $original {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: [llength $inserted] inserted, [llength $resized] resized, $removed removed"

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
# A net is rerouted when its pins changed or one of its cells moved or took
# another master. The global router has already destroyed the wires of most
# nets that the repair changed, and this pass catches any that it missed.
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
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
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
puts "ECO nets: [dict size $touched] touched, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
# The router runs to its own end condition (XPIC_ECO_ROUTE_ITERATIONS, 64 as
# in the flow's detailed routing).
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
