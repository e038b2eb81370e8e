# ============================================================================
# check_placed.tcl : constraints, macros and supplies after placement
# ============================================================================

set stage    [expr {[info exists ::env(XPIC_STAGE)] ? $::env(XPIC_STAGE) : "3_place"}]
set sdc      [expr {[info exists ::env(XPIC_CHECK_SDC)] ? $::env(XPIC_CHECK_SDC) : "$::env(XPIC_CONSTRAINTS)/xpic_rls_flow.sdc"}]
set scratch  $::env(OBJECTS_DIR)/check_placed
set failures 0
file mkdir $scratch

proc verdict {name passed detail} {
  global failures
  puts [format "  %s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lines of a report file, without blank ones
proc report_lines {file} {
  set channel [open $file r]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend lines [string trim $line] }
  }
  close $channel
  return $lines
}

puts "Placed check of $stage"
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
# Every warning that reading the SDC gives is a name that matches nothing or
# a command that was not applied.
proc read_constraints {} {
  set ::sdc_failed [catch {read_sdc $::sdc} ::sdc_error]
}
tee -file $scratch/read_sdc.log -quiet read_constraints
set sdc_warnings [lsearch -all -inline -regexp [report_lines $scratch/read_sdc.log] {(?i)warning|error}]
if {$sdc_failed} { lappend sdc_warnings $sdc_error }
verdict sdc_names [expr {[llength $sdc_warnings] == 0}] \
  "[llength $sdc_warnings] warnings reading [file tail $sdc] [lrange $sdc_warnings 0 2]"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# check_setup prints nothing for a clean design, so every line is a finding.
# Spare flops (XPIC_SPARE_PATTERN, none by default) hold their clock pins
# low and are left out of the unclocked count.
set spare_pattern [expr {[info exists ::env(XPIC_SPARE_PATTERN)] ? $::env(XPIC_SPARE_PATTERN) : ""}]
foreach {item option} {
  unconstrained_endpoints -unconstrained_endpoints
  unclocked_registers     -no_clock
  missing_input_delays    -no_input_delay
  missing_output_delays   -no_output_delay
  combinational_loops     -loops
  generated_clocks        -generated_clocks
  multiple_clocks         -multiple_clock
} {
  check_setup -verbose $option > $scratch/$item.rpt
  set lines [report_lines $scratch/$item.rpt]
  if {$item eq "unclocked_registers" && $spare_pattern ne ""} {
    set spares [lsearch -all -inline -glob $lines "$spare_pattern/CLK"]
    set lines  [lsearch -all -inline -not -glob $lines "$spare_pattern/CLK"]
    if {[llength $lines] == 1 && [regexp {There are ([0-9]+) unclocked} [lindex $lines 0] -> count]
        && $count == [llength $spares]} {
      set lines {}
    }
    puts "  INFO  spare_clock_pins         [llength $spares] spare flop clock pins, not counted"
  }
  verdict $item [expr {[llength $lines] == 0}] "[llength $lines] lines [lrange $lines 0 2]"
}

# ============================================================================
# Macros
# ============================================================================
set core     [$block getCoreArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set macros   {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macro_placement [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
  "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 2]"

# ============================================================================
# Standard cells
# ============================================================================
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
verdict cells_placed [expr {$unplaced == 0}] "$unplaced instances without a place"

proc check_legal {} {
  set ::placement_failed [catch {check_placement -verbose} ::placement_error]
}
tee -file $scratch/check_placement.log -quiet check_legal
verdict legal_placement [expr {!$placement_failed}] \
  [expr {$placement_failed ? [string range $placement_error 0 120] : "clean"}]

# ============================================================================
# Supplies
# ============================================================================
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] unconnected [lrange $open_supplies 0 2]"

foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net -error_file $scratch/$net.rpt} message]
  verdict power_grid_$net [expr {$result == 0}] [expr {$result ? [string range $message 0 120] : "connected"}]
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "PLACED CHECK FAIL ($failures)"
  exit 1
}
puts "PLACED CHECK PASS"
