# ============================================================================
# clock_trial.tcl : clock tree make-up, slew and power of a tree
# ============================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set odb      $::env(CLOCK_TRIAL_ODB)
set corner   $::env(CLOCK_TRIAL_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set activity [expr {[info exists ::env(CLOCK_TRIAL_ACTIVITY)] ? $::env(CLOCK_TRIAL_ACTIVITY) : ""}]

set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib   typ_1p20V_25C]]

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]
lassign [dict get $liberty $corner] cells suffix
read_liberty $cells
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$suffix.lib
}
read_db $odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The functional mode, with every clock propagated and wires estimated from
# placement, as the clock tree check does without a SPEF.
set ::clock_tree_built 1
source $root/flow/constraints/xpic_rls_func.sdc
source $root/flow/constraints/xpic_rls.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# Every cell reached from a clock port through buffers, inverters and clock
# gates. Each buffer is classed by what it drives: other tree cells (upper),
# only sinks (leaf) or nothing (load cell), and as gated when a clock gate
# lies between it and the port.
set block [ord::get_db_block]
proc is_tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}
proc is_gate {master} {
  return [string match sg13g2_*lgcp* $master]
}

set tree_cells {}
foreach port {clk_core clk_apb} {
  set queue [list [list [[$block findBTerm $port] getNet] $port ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net port gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend queue [list $output $port [$inst getName]] }
        continue
      }
      if {![is_tree_cell $master]} continue
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
      }
      set role leaf
      if {$output eq "" || $output eq "NULL" || [llength [$output getITerms]] <= 1} {
        set role load
      } else {
        foreach load [$output getITerms] {
          if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
          set load_inst   [$load getInst]
          set load_master [[$load_inst getMaster] getName]
          if {[is_gate $load_master]} { set role upper }
          if {[is_tree_cell $load_master]} {
            foreach pin [$load_inst getITerms] {
              if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
                set role upper
              }
            }
          }
        }
        lappend queue [list $output $port $gate]
      }
      lappend tree_cells [list $inst $master $role $port $gate]
    }
  }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The workload's toggle rates apply by name. Tree cells are then given the
# rate of their own root, the port or the gate above them, because a trial
# tree's buffer names do not mean the same branch as in the measured tree.
set clock_rate "default"
set open_gates [dict create]
if {$activity ne ""} {
  namespace eval ::so {}
  source $activity
  set clock_rate "workload"
  foreach cell $tree_cells {
    lassign $cell inst master role port gate
    set key [expr {$gate eq "" ? $port : "[string map {\\ {} / .} $gate].GCLK"}]
    if {![info exists ::so::activity($key)] && $gate ne "" && [info exists ::so::activity($port)]} {
      # A gate that the measured netlist lacks is taken as open in every
      # cycle, so its subtree's power is an upper bound.
      dict set ::open_gates $key 1
      set key $port
    }
    if {![info exists ::so::activity($key)]} {
      puts "FAIL  no workload activity for $key"
      exit 1
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      sta::set_power_pin_activity $pin {*}$::so::activity($key)
    }
  }
}

if {[dict size $open_gates]} {
  puts "NOTE  [dict size $open_gates] gates without workload activity taken as always open"
}

# ----------------------------------------------------------------------------
# Make-up and power by class
# ----------------------------------------------------------------------------
set counts [dict create]
set power  [dict create]
set scene  [sta::cmd_scene]
foreach cell $tree_cells {
  lassign $cell inst master role port gate
  set class "$port [expr {$gate eq "" ? "free" : "gated"}] $role"
  set name [string map {\\ {}} [$inst getName]]
  if {[string match delaybuf* $name]} { set class "$port [lindex $class 1] delay" }
  dict incr counts "$class $master"
  set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  dict set power $class [expr {([dict exists $power $class] ? [dict get $power $class] : 0.0) + $watts}]
}
puts "TRIAL $odb corner $corner, clock activity $clock_rate"
foreach key [lsort [dict keys $counts]] {
  puts [format "COUNT %-32s %5d" $key [dict get $counts $key]]
}
if {$corner eq "typ"} {
  foreach key [lsort [dict keys $power]] {
    puts [format "POWER %-24s %8.3f mW" $key [expr {[dict get $power $key] * 1e3}]]
  }
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  foreach group {Sequential Clock Total} {
    if {![regexp -line "^$group +(\\S+) +(\\S+) +(\\S+) +(\\S+)" $text -> internal switching leakage total]} {
      puts "FAIL  report_power has no $group line"
      exit 1
    }
    puts [format "GROUP %-12s %8.3f mW (internal %.3f, switching %.3f)" $group \
      [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The largest slew at the clock pins of the registers (flops and SRAMs), at
# those of the clock gates, and at the pins of the tree cells.
proc worst_slew {pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list [expr {$worst * 1e3}] $worst_pin]
}
set register_pins {}
set gate_pins     {}
foreach pin [get_pins -hierarchical -filter "direction == input && is_clock == 1"] {
  set cell     [get_property [sta::Pin_instance $pin] ref_name]
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
  if {[string match sg13g2_*lgcp* $cell]} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set tree_pins {}
foreach cell $tree_cells {
  if {[lindex $cell 2] eq "load"} continue
  lappend tree_pins {*}[get_pins -of_objects [get_cells [[lindex $cell 0] getName]]]
}
puts [format "SLEW  register clock pins %.1f ps at %s" {*}[worst_slew $register_pins]]
puts [format "SLEW  clock gate pins %.1f ps at %s" {*}[worst_slew $gate_pins]]
puts [format "SLEW  tree cell pins %.1f ps at %s" {*}[worst_slew $tree_pins]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts [format "SLACK setup %.3f ns (total %.2f), hold %.3f ns (total %.2f), functional mode, estimated" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
