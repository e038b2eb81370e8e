# ============================================================================
# report_paths.tcl : setup paths by unit at the slow corner
# ============================================================================

set stage  $::env(XPIC_STAGE)
set prefix $::env(REPORTS_DIR)/paths_$stage

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
# Functional mode with the derates and uncertainty of every mode. Before the
# tree the clocks are ideal, and after it they are propagated.
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls_func.sdc
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

puts "Paths of $stage at slow, clk_core period [get_property [get_clocks clk_core] period] ns"
report_worst_slack -max

# ----------------------------------------------------------------------------
# Unit of a pin
# ----------------------------------------------------------------------------
# The first level of the instance path, with the rotation cells apart.
# Ports count as their own unit.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ports
  }
  set first [lindex [split $name /.] 0]
  regsub {\\} $first {} first
  return $first
}

# Launch and capture clock arrivals of the worst path between two pins, and
# its data arrival, read from its expanded report. The launch arrival is the
# time at the start register's clock pin (at a port, the time at the port,
# which holds the input delay), the capture arrival the time at the end
# register's clock pin less the period.
proc clock_latencies {start stop} {
  set file $::prefix.one.txt
  if {[string first / $start] < 0} {
    set from [get_ports $start]
  } else {
    set from [get_cells -of_objects [get_pins $start]]
  }
  if {[string first / $stop] < 0} {
    set to [get_ports $stop]
  } else {
    set to [get_pins $stop]
  }
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 3 > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set launch 0.0
  set capture 0.0
  set arrival ""
  set previous ""
  set section launch
  set stop_cell [string range $stop 0 [expr {[string last / $stop] - 1}]]
  foreach line $lines {
    if {$section eq "launch" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> arrival]} {
      set section capture
      continue
    }
    if {![regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} {
      continue
    }
    if {$section eq "launch"} {
      if {$pin eq $start && $previous ne ""} {
        set launch $previous
      }
      set previous $time
    } elseif {$stop_cell ne "" && [string first "$stop_cell/" $pin] == 0 && $pin ne $stop} {
      set capture [expr {$time - [get_property [get_clocks clk_core] period]}]
    }
  }
  if {$arrival eq ""} {
    error "no data arrival time in the report of $start -> $stop"
  }
  return [list $launch $capture $arrival]
}

# ----------------------------------------------------------------------------
# Endpoints by unit in slack bands
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -slack_max 0.5 -group_path_count 200000 \
            -endpoint_path_count 1 -sort_by_slack]
array set below {}
array set band1 {}
array set band2 {}
array set worst {}
foreach end $ends {
  set slack [get_property $end slack]
  set unit [unit_of [get_property $end endpoint]]
  foreach name {below band1 band2} {
    if {![info exists ${name}($unit)]} {
      set ${name}($unit) 0
    }
  }
  if {$slack < 0} {
    incr below($unit)
  } elseif {$slack < 0.25} {
    incr band1($unit)
  } else {
    incr band2($unit)
  }
  lappend worst($unit) [list $slack [get_full_name [get_property $end startpoint]] \
                              [get_full_name [get_property $end endpoint]]]
}

set table [open $prefix.bands.txt w]
puts $table [format "%-18s %8s %10s %12s" unit "< 0" "0 to 0.25" "0.25 to 0.5"]
foreach unit [lsort [array names below]] {
  puts $table [format "%-18s %8d %10d %12d" $unit $below($unit) $band1($unit) $band2($unit)]
}
close $table

# ----------------------------------------------------------------------------
# Worst paths of each unit with their clock arrivals
# ----------------------------------------------------------------------------
set listing [open $prefix.worst.txt w]
puts $listing [format "%-14s %7s %7s %7s %7s  %s" unit slack launch capture data "startpoint -> endpoint"]
foreach unit [lsort [array names worst]] {
  foreach path [lrange $worst($unit) 0 4] {
    lassign $path slack start stop
    lassign [clock_latencies $start $stop] launch capture arrival
    puts $listing [format "%-14s %7.3f %7.3f %7.3f %7.3f  %s -> %s" $unit $slack \
      $launch $capture [expr {$arrival - $launch}] $start $stop]
  }
}
close $listing

# ----------------------------------------------------------------------------
# SRAM read paths
# ----------------------------------------------------------------------------
# Worst path from each SRAM's data outputs, with its full report.
set sram_report [open $prefix.sram.txt w]
foreach macro [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13*"] {
  set outputs [get_pins -of_objects $macro -filter "direction==output"]
  set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]
  foreach end $paths {
    puts $sram_report [format "%-40s %-32s slack %7.3f to %s" [get_full_name $macro] [get_property $macro ref_name] \
      [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
close $sram_report
foreach macro [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13*"] {
  set outputs [get_pins -of_objects $macro -filter "direction==output"]
  report_checks -path_delay max -through $outputs -format full_clock_expanded -digits 3 >> $prefix.sram_paths.txt
}

# Full reports of the ten worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $prefix.full.txt
puts "Reports in $prefix.*"
