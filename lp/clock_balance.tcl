# ============================================================================
# clock_balance.tcl : core clock buffers resized on the routed tree
# ============================================================================

set stage_label clock_balance
set stage_name  "Clock balance"
source $::env(XPIC_LP_DIR)/resize_open.tcl

# ----------------------------------------------------------------------------
# Window and sizes
# ----------------------------------------------------------------------------
# Arrivals at slow without derates, as the clock tree check reads skew. The
# placement estimate that sized the tree read run lpa's routed sinks 0.24 ns
# early on average, with a spread of 0.10 ns, so the tree is balanced again
# on its extracted wires. The window leaves 0.1 ns of the 0.6 ns skew limit
# to the ECO that follows.
set latest   [setting XPIC_BALANCE_LATEST 2.48]
set earliest [setting XPIC_BALANCE_EARLIEST 1.98]
set max_steps [setting XPIC_BALANCE_STEPS 400]
set sizes    $::env(XPIC_CLOCK_SIZES)

# The ECO moves clock pins with an edge over 0.25 ns at slow and buffers those
# over 0.14 ns at typical, so no edge of the tree may pass this slew at slow,
# unless it already did.
set slew_limit [setting XPIC_BALANCE_SLEW 0.18]
set tolerance  0.002
unset_timing_derate

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The database escapes the brackets in names and the timer does not, so
# pins are matched by their database objects.
set registers [dict create]
foreach pin [all_registers -clock_pins -clock clk_core] {
  dict set registers [sta::sta_to_db_pin $pin] $pin
}
set timer_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"]] {
  dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}
proc clock_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      return $pin
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}
proc sta_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[dict exists $::timer_pins $pin]} {
      lappend pins [dict get $::timer_pins $pin]
    } elseif {[dict exists $::registers $pin]} {
      lappend pins [dict get $::registers $pin]
    }
  }
  return $pins
}

# Sinks below every net of the tree, and the pins whose slew a buffer sets
set net_sinks [dict create]
set watch     [dict create]
set buffers   {}
proc walk {net} {
  set below {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    set output [output_net $inst]
    if {$master in $::sizes || [string match sg13g2_*lgcp* $master]} {
      if {$output ne "NULL"} {
        lappend below {*}[walk $output]
      }
      if {$master in $::sizes && $output ne "NULL"} {
        lappend ::buffers $inst
        dict set ::watch [$inst getName] [concat [sta_pins $net] [sta_pins $output]]
      }
    } elseif {[dict exists $::registers $pin]} {
      lappend below [dict get $::registers $pin]
    }
  }
  dict set ::net_sinks [$net getName] $below
  return $below
}
set all_sinks [walk [$block findNet clk_core]]
if {[llength $all_sinks] != [dict size $registers]} {
  error "$stage_name: [llength $all_sinks] of [dict size $registers] clk_core registers found below the clk_core port"
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc spread {pins} {
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set value [arrival $pin]
    set low  [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high]
}
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc size_step {inst direction} {
  set index [expr {[lsearch -exact $::sizes [[$inst getMaster] getName]] + $direction}]
  if {$index < 0 || $index >= [llength $::sizes]} {
    return ""
  }
  return [lindex $::sizes $index]
}
# Buffers above a sink, from the leaf up, through clock gates
proc buffers_above {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] getName] in $::sizes} {
      lappend chain $driver
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

proc resize {inst master} {
  set name [$inst getName]
  if {![dict exists $::resized $name]} {
    dict set ::resized $name [[$inst getMaster] getName]
  }
  $inst swapMaster [$::db findMaster $master]
}

# One step of a buffer, judged over every sink whose arrival it can move (all
# sinks below the net that drives it). A step is kept only if no sink leaves
# the window that it was in and no watched edge passes the slew limit.
proc trial {inst direction} {
  set master [[$inst getMaster] getName]
  set next   [size_step $inst $direction]
  if {$next eq ""} { return "" }
  set name     [$inst getName]
  set affected [dict get $::net_sinks [[[clock_input $inst] getNet] getName]]
  set pins     [dict get $::watch $name]
  lassign [spread $affected] low_before high_before
  set slew_before [worst_slew $pins]
  $inst swapMaster [$::db findMaster $next]
  lassign [spread $affected] low high
  set slew [worst_slew $pins]
  $inst swapMaster [$::db findMaster $master]
  if {$slew > max($::slew_limit, $slew_before) + $::tolerance
      || $low < min($::earliest, $low_before) - $::tolerance
      || $high > max($::latest, $high_before) + $::tolerance} {
    return ""
  }
  return [list $low $high $next]
}

# ----------------------------------------------------------------------------
# Slow edges
# ----------------------------------------------------------------------------
# A buffer whose loads see an edge over the limit steps up first.
set resized [dict create]
lassign [spread $all_sinks] low_start high_start
foreach inst $buffers {
  set pins [sta_pins [output_net $inst]]
  while {[worst_slew $pins] > $slew_limit} {
    set next [size_step $inst 1]
    if {$next eq ""} break
    resize $inst $next
  }
}
lassign [spread $all_sinks] low high
puts [format "%s: sinks %.3f to %.3f ns (skew %.3f) before, %.3f to %.3f ns after %d buffers were sized up for slew" \
  $stage_name $low_start $high_start [expr {$high_start - $low_start}] $low $high [dict size $resized]]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The latest sink outside the window gets the buffer above it whose next size
# up moves its group earliest. The earliest sink outside the window gets the
# one whose next size down moves its group latest. A sink that no step helps
# is set aside.
set stuck [dict create]
set steps 0
while {$steps < $max_steps} {
  set late  ""
  set early ""
  foreach pin $all_sinks {
    if {[dict exists $stuck [get_full_name $pin]]} continue
    set value [arrival $pin]
    if {$value > $latest && ($late eq "" || $value > [lindex $late 0])} {
      set late [list $value $pin]
    }
    if {$value < $earliest && ($early eq "" || $value < [lindex $early 0])} {
      set early [list $value $pin]
    }
  }
  if {$late eq "" && $early eq ""} break
  if {$late ne "" && ($early eq "" || [lindex $late 0] - $latest >= $earliest - [lindex $early 0])} {
    lassign $late value pin
    set direction 1
  } else {
    lassign $early value pin
    set direction -1
  }

  set best ""
  set best_gain $tolerance
  foreach inst [buffers_above $pin] {
    set result [trial $inst $direction]
    if {$result eq ""} continue
    lassign $result low high next
    set gain [expr {$direction > 0 ? $value - $high : $low - $value}]
    if {$gain > $best_gain} {
      set best [list $inst $next]
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    dict set stuck [get_full_name $pin] $value
    continue
  }
  resize {*}$best
  incr steps
}

lassign [spread $all_sinks] low high
set counts [dict create]
dict for {name before} $resized {
  set after [[[$block findInst $name] getMaster] getName]
  if {$after eq $before} {
    dict unset resized $name
  } else {
    dict incr counts "$before > $after"
  }
}
puts [format "%s: sinks %.3f to %.3f ns (skew %.3f) after %d steps, %d buffers resized, %d sinks left outside %.2f to %.2f ns" \
  $stage_name $low $high [expr {$high - $low}] $steps [dict size $resized] [dict size $stuck] $earliest $latest]
dict for {change count} $counts {
  puts [format "%s:   %-35s %5d" $stage_name $change $count]
}
dict for {name value} $stuck {
  puts [format "%s: left outside %s %.3f ns" $stage_name $name $value]
}

set listing [open $::env(RESULTS_DIR)/clock_balance_resized.txt w]
puts $listing [format "%-50s %-14s %s" instance before after]
dict for {name before} $resized {
  puts $listing [format "%-50s %-14s %s" $name $before [[[$block findInst $name] getMaster] getName]]
}
close $listing

source $::env(XPIC_LP_DIR)/resize_close.tcl
