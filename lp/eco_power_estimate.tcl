# ============================================================================
# eco_power_estimate.tcl : typical power of a routed database under a workload
# ============================================================================

source $::env(XPIC_SCRIPTS)/parasitics.tcl

define_corners typ
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
read_db $::env(XPIC_POWER_DB)
plain_names
read_corner_spefs $::env(XPIC_POWER_SPEF)
require_annotation

# ----------------------------------------------------------------------------
# Ports and activity
# ----------------------------------------------------------------------------
# The ports take the driver and load of the constraints. No clock is defined,
# so every edge comes from the network, as in the power run of sign-off.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The activity file is sign-off's record of the workload run, in its own
# namespace.
namespace eval ::so {}
source $::env(XPIC_POWER_ACTIVITY)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set resized [dict create]
if {[file exists $::env(XPIC_POWER_RESIZED)]} {
  set channel [open $::env(XPIC_POWER_RESIZED) r]
  gets $channel
  while {[gets $channel line] >= 0} {
    dict set resized [lindex [split [string trim $line]] 0] 1
  }
  close $channel
}

proc add {group values} {
  if {![dict exists $::totals $group]} {
    dict set ::totals $group {0 0.0 0.0 0.0 0.0}
  }
  set sums [dict get $::totals $group]
  set sums [lreplace $sums 0 0 [expr {[lindex $sums 0] + 1}]]
  for {set i 0} {$i < 4} {incr i} {
    lset sums [expr {$i + 1}] [expr {[lindex $sums [expr {$i + 1}]] + [lindex $values $i]}]
  }
  dict set ::totals $group $sums
}

set totals [dict create]
set scene [sta::cmd_scene]
set quiet 0
set examples {}
foreach cell [sta::network_leaf_instances] {
  set inst   [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set values [sta::instance_power $cell $scene]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {$clock} {
    set group clock
  } elseif {[$master isSequential]} {
    set group sequential
  } else {
    set group combinational
  }
  add $group $values
  add total $values
  if {[dict exists $resized [$inst getName]]} {
    add resized $values
  }
  if {[$cell liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      if {[incr quiet] <= 5} {
        lappend examples "[get_full_name $pin] ([get_property $cell ref_name])"
      }
    }
  }
}

set report [open $::env(XPIC_POWER_REPORT) w]
puts $report [format "%-14s %9s %12s %12s %12s %12s" group instances internal_mw switching_mw leakage_mw total_mw]
foreach group {clock sequential combinational macro total resized} {
  if {![dict exists $totals $group]} continue
  lassign [dict get $totals $group] count internal switching leakage total
  puts $report [format "%-14s %9d %12.4f %12.4f %12.4f %12.4f" $group $count \
                  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $report "pins without workload activity: $quiet"
foreach example $examples {
  puts $report "  $example"
}
close $report
puts "Power estimate in $::env(XPIC_POWER_REPORT), $quiet pins without workload activity"
