# ============================================================================
# eco_power.tcl : downsizing of cells with slack on the routed design
# ============================================================================

set stage_label eco_power
set stage_name  "ECO power"
source $::env(XPIC_LP_DIR)/resize_open.tcl

# ----------------------------------------------------------------------------
# Margins and settings
# ----------------------------------------------------------------------------
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# The nets of a resized cell and their neighbours come back from the router
# with more wire (up to 20% on run z), so every path through a resized cell
# keeps this guard (ns) above the setup margin. Without it such paths lost up
# to 0.29 ns between the sizing and extraction.
set setup_guard  [setting XPIC_POWER_SETUP_GUARD 0.20]

# Ceiling on the slew of a resized cell's net at the worst corner (ns), half
# the flow's limit. On run z, ceilings of 0.35, 0.5 and 0.7 ns saved 0.17,
# 0.22 and 0.25 mW before routing.
set max_slew     [setting XPIC_POWER_MAX_SLEW 0.5]
set max_rounds   [setting XPIC_POWER_ROUNDS 6]

# ----------------------------------------------------------------------------
# Smaller cells of each function
# ----------------------------------------------------------------------------
# The kit names a cell's drive in its last field (sg13g2_buf_8). A smaller
# drive is offered only where Liberty finds it equivalent in function and
# pins, and never from the dont-use list.
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc lib_cell {name} {
  return [lindex [get_lib_cells */$name] 0]
}

# Clock pin capacitance of a register in the first Liberty view read
proc clock_load {name} {
  foreach pin [get_lib_pins -quiet */$name/*] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin capacitance]
    }
  }
  return ""
}

set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] eq "CORE" && ![dont_use $name]
        && [regexp {^(sg13g2_.+)_(\d+)$} $name -> base drive] && [lib_cell $name] ne ""} {
      dict lappend families $base [list $drive $name]
    }
  }
}

# A register takes a smaller drive only where its clock pin presents the same
# load (to the 1 aF that the property prints), so that the clock tree, which
# is sized elsewhere, sees no change.
set smaller [dict create]
dict for {base members} $families {
  set members [lsort -integer -index 0 $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set name [lindex $members $i 1]
    set options {}
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $members $j 1]
      if {[sta::equiv_cells [lib_cell $name] [lib_cell $other]]
          && [clock_load $name] eq [clock_load $other]} {
        lappend options $other
      }
    }
    if {[llength $options]} {
      dict set smaller $name $options
    }
  }
}
puts "Smaller drives: [join [lmap {name options} $smaller { string cat $name " > " [join $options ,] }] {; }]"

# Larger drives of the same function, for the repair of slew and capacitance
set larger [dict create]
dict for {base members} $families {
  set members [lsort -integer -index 0 $members]
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set name [lindex $members $i 1]
    set options {}
    foreach member [lrange $members [expr {$i + 1}] end] {
      set other [lindex $member 1]
      if {[sta::equiv_cells [lib_cell $name] [lib_cell $other]]
          && [clock_load $name] eq [clock_load $other]} {
        lappend options $other
      }
    }
    if {[llength $options]} {
      dict set larger $name $options
    }
  }
}

# ----------------------------------------------------------------------------
# Buffers without loads
# ----------------------------------------------------------------------------
# The ECO's clock pin moves can take every load off a tree buffer, as they did
# to clkbuf_7_37_0_clk_core_regs in run lpa, and the clock tree check cannot
# time a clock net that has no wire. Such buffers are removed, and the nets
# that fed them are routed again below.
# With XPIC_KEEP_DONT_TOUCH set, dont_touch cells such as spares stay.
set keep_dont_touch [expr {[info exists ::env(XPIC_KEEP_DONT_TOUCH)] && $::env(XPIC_KEEP_DONT_TOUCH)}]
set unloaded {}
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    if {$keep_dont_touch && [$inst isDoNotTouch]} continue
    set cell [lib_cell [[$inst getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend found [list $inst $net]
      }
    }
  }
  if {![llength $found]} break
  foreach entry $found {
    lassign $entry inst net
    lappend unloaded [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "$stage_name: [llength $unloaded] buffers without loads removed [lrange $unloaded 0 9]"

# ----------------------------------------------------------------------------
# Slew and capacitance on the extracted wires
# ----------------------------------------------------------------------------
# The ECO's repair estimates the wires that it adds. In run lpa it left one
# sg13g2_buf_1 on about 700 um to an SRAM enable, 1.003 ns at slow against
# the SRAM's 0.595 ns. The driver of each net that breaks a limit steps up in
# drive until the net passes, timed on the extracted wire, which it keeps.
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin   [get_pins [lindex $line 0]]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "$::stage_name: no pin for the limit report line '$line'"
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [list [$other getInst] [get_nets -of_objects $pin]]
      }
    }
  }
  return $drivers
}

# A repaired net keeps this share of its limits, for the wire that the
# router gives it again.
set limit_margin 0.15
proc net_short {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> limit value slack]
        && $slack < $::limit_margin * $limit} {
      return 1
    }
  }
  return 0
}

set resized [dict create]
set limit_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set unrepaired {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [limit_drivers]
  if {![dict size $drivers]} break
  dict for {name entry} $drivers {
    lassign $entry inst net
    while {[net_short $net]} {
      set master [[$inst getMaster] getName]
      if {![dict exists $larger $master] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
        lappend unrepaired $name
        break
      }
      if {![dict exists $resized $name]} {
        dict set resized $name $master
      }
      $inst swapMaster [$db findMaster [lindex [dict get $larger $master] 0]]
    }
  }
}
set unrepaired [lsort -unique $unrepaired]
puts [format "%s: slew and capacitance violations %d and %d before, %d and %d after %d cells were sized up, %d drivers without a larger drive %s" \
  $stage_name {*}$limit_before [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [dict size $resized] [llength $unrepaired] [lrange $unrepaired 0 9]]
dict for {name master} $resized {
  puts "$stage_name: sized up $name $master > [[[$block findInst $name] getMaster] getName]"
}
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Hold on the extracted wires
# ----------------------------------------------------------------------------
# The ECO repairs hold to its margin on wires that it estimates. In run lpb
# one scan path still missed by 0.009 ns at fast once extracted, so the
# repair runs again here, with the same margins, on the extracted wires.
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# An endpoint that the repair leaves under zero (RSZ-0064) gets a delay cell
# at its own pin, where its setup slack allows one. In run lpb the repair
# buffered the launch net of a scan path that runs straight into SCD, and
# left it at -0.013 ns.
set hold_cell  [setting XPIC_POWER_HOLD_CELL sg13g2_dlygate4sd3_1]
set hold_added {}
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin  [get_property $end endpoint]
  set name [get_full_name $pin]
  if {$name in $hold_added || [get_property $pin slack_max] < $setup_margin + 1.0} {
    puts "$stage_name: hold endpoint $name left at [format %.3f [get_property $end slack]] ns"
    continue
  }
  set number [llength $hold_added]
  insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name power_hold_$number -net_name power_hold_net_$number
  lappend hold_added $name
}
puts "$stage_name: [llength $hold_added] delay cells at hold endpoints [lrange $hold_added 0 9]"
report_worst_slack -min

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Worst setup slack of the paths through a cell
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# A cell is a candidate when every path through it has setup slack above the
# margin and the reroute guard at every corner. Cells of the clock network
# (the tree, its gates and any cell that passes a clock), cells at a port,
# cells that are not plainly placed, cells added by this step and cells found
# too slow in an earlier round are left out. Hold is not asked of the cell itself, since a smaller
# drive only slows its own paths, but every endpoint is checked after each
# round.
proc candidates {} {
  set found {}
  foreach cell [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::smaller $master] || [dict exists $::rejected $name] || ![dict exists $::original $name]
        || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    set usable 1
    foreach pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND}} continue
      set register_clock [get_property $pin is_register_clock]
      if {[llength [$net getBTerms]]
          || (!$register_clock && ([sta::is_clock $pin] || [$net getSigType] eq "CLOCK"))} {
        set usable 0
        break
      }
    }
    if {!$usable} continue
    set setup [cell_slack $cell]
    if {$setup > $::setup_margin + $::setup_guard} {
      lappend found [list $setup $name]
      dict set ::cells $name $cell
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# ----------------------------------------------------------------------------
# Endpoint checks
# ----------------------------------------------------------------------------
# Every endpoint keeps its slack above the margin, or where it was already
# below, keeps the slack that it had before this stage. Slack is the worst
# over the loaded corners.
proc endpoint_slacks {side margin} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set name  [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

set floors [dict create \
  max [endpoint_slacks max $setup_margin] \
  min [endpoint_slacks min $hold_margin]]
puts [format "Endpoints under the margins before the change: %d setup (%.2f ns), %d hold (%.2f ns)" \
  [dict size [dict get $floors max]] $setup_margin [dict size [dict get $floors min]] $hold_margin]

# A sub-picosecond change is the timer's rounding, not the change.
set tolerance 0.0005

# Cells of this round that can have moved a path that misses. A slower cell
# on the path is the plain cause for setup, and a driver made faster by a
# smaller load for hold. The timer also carries the worst slew of any input
# to a gate's output, so a changed edge on a side input moves the path too,
# from a few gates up. The search therefore takes the fan-in of the path's
# cells to a depth of three, and every load of the nets that those cells
# drive. The paths are read before the next search, which frees them.
set fanin_depth 3

proc path_cells {end} {
  set cone [dict create]
  set path {}
  foreach point [get_property $end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set cone [[$iterm getInst] getName] [$iterm getInst]
      if {[dict exists $::batch [[$iterm getInst] getName]]} {
        lappend path [[$iterm getInst] getName]
      }
    }
  }
  set front [dict values $cone]
  for {set level 0} {$level < $::fanin_depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && ![dict exists $cone [$driver getName]]} {
            dict set cone [$driver getName] $driver
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
  set near {}
  foreach inst [dict values $cone] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL"} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $::batch $name]} {
          lappend near $name
        }
      }
    }
  }
  return [list $path $near]
}

proc timing_misses {} {
  set misses {}
  set path   {}
  set near   {}
  foreach {side margin} [list max $::setup_margin min $::hold_margin] {
    set floor [dict get $::floors $side]
    foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set limit    [expr {[dict exists $floor $endpoint] ? [dict get $floor $endpoint] : $margin}]
      if {[get_property $end slack] < $limit - $::tolerance} {
        lappend misses $endpoint
        lassign [path_cells $end] on_path beside
        lappend path {*}$on_path
        lappend near {*}$beside
      }
    }
  }

  # The nets of a resized cell are routed again, so every path through it
  # keeps the reroute guard above the margin as well.
  foreach name [dict keys $::cells] {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] eq [dict get $::original $name]} continue
    if {[cell_slack [dict get $::cells $name]] >= $::setup_margin + $::setup_guard - $::tolerance} continue
    set output [get_pins -of_objects [dict get $::cells $name] -filter "direction == output"]
    foreach end [find_timing_paths -through $output -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      lappend misses $name
      lassign [path_cells $end] on_path beside
      lappend path {*}$on_path
      lappend near {*}$beside
    }
  }
  return [list $misses [lsort -unique $path] [lsort -unique $near]]
}

# Output slew of a resized cell, the worst over its net's pins and corners,
# or -1 where its net breaks a slew or capacitance limit
proc output_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [dict get $::cells $name] -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -violators
    if {[string match *VIOLATED* [sta::redirect_string_end]]} {
      return -1
    }
    foreach load [get_pins -of_objects $net] {
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $load $property])}]
      }
    }
  }
  return $worst
}

# A cell put back from a missed path is not tried again. One put back only
# for being near such a path can be tried in a later round.
proc restore {names final} {
  foreach name $names {
    [$::block findInst $name] swapMaster [$::db findMaster [dict get $::batch $name]]
    dict unset ::batch $name
    if {$final} {
      dict set ::rejected $name 1
    }
  }
}

# ----------------------------------------------------------------------------
# Downsizing by rounds
# ----------------------------------------------------------------------------
# Each round takes every candidate one drive down at once, times the design
# again and puts back the cells near any missed path, until no path misses.
# The next round starts from the new slack, so a cell can step down once a
# round.
set slew_count     [sta::max_slew_violation_count]
set capacity_count [sta::max_capacitance_violation_count]
set rejected [dict create]
set cells    [dict create]

for {set round_number 1} {$round_number <= $max_rounds} {incr round_number} {
  set batch [dict create]
  foreach entry [candidates] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    dict set batch $name $master
    $inst swapMaster [$db findMaster [lindex [dict get $smaller $master] 0]]
  }
  set tried [dict size $batch]
  if {$tried == 0} {
    break
  }

  # Slow edges raise the short-circuit power of the loads, so a cell whose
  # net gets one over the ceiling goes back, as does one whose net breaks a
  # limit of Liberty or the SDC (the SRAM inputs allow less than the rest).
  set slow {}
  foreach name [dict keys $batch] {
    set slew [output_slew $name]
    if {$slew < 0 || $slew > $max_slew} {
      lappend slow $name
    }
  }
  restore $slow 1

  set passes 0
  set put_back [llength $slow]
  while {1} {
    lassign [timing_misses] misses on_path near
    if {[sta::max_slew_violation_count] > $slew_count
        || [sta::max_capacitance_violation_count] > $capacity_count} {
      error "ECO power: slew or capacitance violations rose in round $round_number"
    }
    if {![llength $misses]} break
    incr passes
    if {![dict size $batch]} {
      error "ECO power: [lindex $misses 0] misses its margin with every cell of round $round_number put back"
    }
    if {![llength $near]} {
      puts "ECO power round $round_number: [lindex $misses 0] missed its margin with no cell of the round near its path, so the whole round is put back"
      set near [dict keys $batch]
    }
    restore $on_path 1
    set near [lmap name $near { expr {[dict exists $batch $name] ? $name : [continue]} }]
    restore $near 0
    incr put_back [expr {[llength $on_path] + [llength $near]}]
  }

  dict for {name master} $batch {
    if {![dict exists $resized $name]} {
      dict set resized $name $master
    }
  }
  puts [format "ECO power round %d: %d cells tried, %d kept, %d put back (%d over the slew ceiling), %d timing passes, %d s" \
    $round_number $tried [dict size $batch] $put_back [llength $slow] $passes [expr {[clock seconds] - $start_time}]]
  if {[dict size $batch] == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Result of the sizing
# ----------------------------------------------------------------------------
set changes [dict create]
set listing [open $::env(RESULTS_DIR)/eco_power_resized.txt w]
puts $listing [format "%-60s %-22s %s" instance before after]
foreach name [lsort [dict keys $resized]] {
  set before [dict get $original $name]
  set after  [[[$block findInst $name] getMaster] getName]
  if {$before eq $after} {
    dict unset resized $name
    continue
  }
  puts $listing [format "%-60s %-22s %s" $name $before $after]
  dict incr changes "$before > $after"
}
close $listing
puts "ECO power: [dict size $resized] cells resized"
dict for {change count} $changes {
  puts [format "ECO power:   %-45s %6d" $change $count]
}

report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(XPIC_LP_DIR)/resize_close.tcl
