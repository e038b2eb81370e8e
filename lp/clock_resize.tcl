# ============================================================================
# clock_resize.tcl : core clock buffers sized by slew and arrival
# ============================================================================

# ORFS sources this file inside a procedure, and the procedures below share
# these variables.
global sizes slew_limit latest_limit tree buffers masters

# Sizes from the smallest up, and the limits at the slow corner (ns)
set sizes        $::env(XPIC_CLOCK_SIZES)
set slew_limit   $::env(XPIC_CLOCK_SLEW)
set latest_limit $::env(XPIC_CLOCK_LATEST)

# ----------------------------------------------------------------------------
# Timing set-up
# ----------------------------------------------------------------------------
# Arrivals are read before derates and with the platform's clock wire, the
# estimate that the clock tree check uses without a SPEF. On release 1.0 it
# read the latest sink 0.32 ns later than the routed tree, so the limit is
# held with margin. The tree builder's Metal5 clock wire is set back at the
# end, as the repair that follows expects it.
source $::env(PLATFORM_DIR)/setRC.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# For each buffer: the buffers that it drives, every sink pin below it
# (through clock gates), its height above the sinks and the pins to watch
# for slew (its loads and those of the buffers that it drives).
proc load_pins {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} { return {} }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}
proc output_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == output"]
}
# Balancing load cells drive nothing and are left out.
proc cell_kind {inst} {
  set lib_cell [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    if {![llength [load_pins [output_pin $inst]]]} { return load }
    return buffer
  }
  if {[string match sg13g2_*lgcp* [get_property $inst ref_name]]} { return gate }
  return sink
}

set buffers {}
proc walk {driver {loads ""}} {
  set children {}
  set sinks    {}
  set height   0
  if {$loads eq ""} { set loads [load_pins $driver] }
  foreach load $loads {
    set inst [sta::Pin_instance $load]
    switch [cell_kind $inst] {
      load {}
      buffer {
        set output [output_pin $inst]
        set name [get_full_name $inst]
        walk $output
        lappend children $name
        lappend sinks {*}[dict get $::tree $name sinks]
        set height [expr {max($height, [dict get $::tree $name height] + 1)}]
        lappend ::buffers $name
      }
      gate {
        lappend sinks $load
        set below [walk [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]]
        lappend sinks {*}[lindex $below 0]
        set height [expr {max($height, [lindex $below 1])}]
      }
      default {
        lappend sinks $load
      }
    }
  }
  if {$driver ne "" && [cell_kind [set driver_inst [sta::Pin_instance $driver]]] eq "buffer"} {
    dict set ::tree [get_full_name $driver_inst] [dict create \
      inst $driver_inst children $children sinks $sinks height $height]
  }
  return [list $sinks $height]
}
set tree [dict create]
set all_sinks [lindex [walk "" [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]] 0]
foreach name $buffers {
  set watch [load_pins [output_pin [dict get $tree $name inst]]]
  foreach child [dict get $tree $name children] {
    lappend watch {*}[load_pins [output_pin [dict get $tree $child inst]]]
  }
  dict set tree $name watch $watch
}

proc max_property {pins properties} {
  set worst 0.0
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
  }
  return $worst
}
proc fits {name} {
  return [expr {[max_property [dict get $::tree $name watch] {slew_max_rise slew_max_fall}] <= [dict get $::tree $name slew_bound]
                && [max_property [dict get $::tree $name sinks] {arrival_max_rise}] <= [dict get $::tree $name latest_bound]}]
}

# A tree that was not found, or a sink without an arrival, would leave
# buffers unsized or sized without their latest sink.
if {![llength $buffers]} {
  error "clock_resize: no buffer found below clk_core"
}
foreach pin $all_sinks {
  if {![string is double -strict [get_property $pin arrival_max_rise]]} {
    error "clock_resize: no arrival at [get_full_name $pin]"
  }
}

# Where the builder's tree is already past a limit below a buffer (a sink
# behind a clock gate later than the arrival limit, or a gate's output slew
# over the slew limit), that buffer may not make it worse, but it is still
# sized. Without this bound one late sink would hold every buffer above it
# at its largest size.
foreach name $buffers {
  dict set tree $name slew_bound [expr {max($slew_limit, \
    [max_property [dict get $tree $name watch] {slew_max_rise slew_max_fall}])}]
  dict set tree $name latest_bound [expr {max($latest_limit, \
    [max_property [dict get $tree $name sinks] {arrival_max_rise}])}]
}

set masters [dict create]
foreach name $buffers {
  dict set masters $name [get_property [dict get $tree $name inst] ref_name]
}

# replace_cell drops the wire parasitics of the nets at the cell, so they
# are estimated again, one net at a time.
proc resize {name step} {
  set inst  [dict get $::tree $name inst]
  set index [expr {[lsearch -exact $::sizes [dict get $::masters $name]] + $step}]
  replace_cell $inst [lindex $::sizes $index]
  dict set ::masters $name [lindex $::sizes $index]
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} { est::estimate_parasitic_net $net }
  }
}
puts [format "Clock resize: %d buffers, latest sink %.3f ns, worst slew %.3f ns before" [llength $buffers] \
  [max_property $all_sinks {arrival_max_rise}] \
  [max_property [concat {*}[lmap name $buffers {dict get $tree $name watch}]] {slew_max_rise slew_max_fall}]]

# ----------------------------------------------------------------------------
# Sizing, leaves first
# ----------------------------------------------------------------------------
# Each buffer of the clk_core tree takes the smallest size that keeps the
# slew at its loads and at its children's loads within the slew limit and
# every sink below it no later than the latest arrival. Every buffer of one
# height steps one size down together. Those that then break a limit step
# back, and the rest are checked again, because a buffer that stepped back
# loads its driver more. A height is done when none of its buffers can step
# down any further.
set top [tcl::mathfunc::max {*}[lmap name $buffers {dict get $tree $name height}]]
for {set height 0} {$height <= $top} {incr height} {
  set level [lmap name $buffers {expr {[dict get $tree $name height] == $height ? $name : [continue]}}]
  set open $level
  while {[llength $open]} {
    set moved {}
    foreach name $open {
      if {[lsearch -exact $sizes [dict get $masters $name]] <= 0} continue
      resize $name -1
      lappend moved $name
    }
    set kept $moved
    while 1 {
      set back {}
      foreach name $kept {
        if {![fits $name]} { lappend back $name }
      }
      if {![llength $back]} break
      foreach name $back {
        resize $name 1
      }
      set kept [lmap name $kept {expr {$name in $back ? [continue] : $name}}]
    }
    set open $kept
  }
}

set counts [dict create]
foreach name $buffers { dict incr counts [dict get $masters $name] }
puts "Clock resize: [lsort -stride 2 [dict get $counts]]"
puts [format "Clock resize: latest sink %.3f ns, worst slew %.3f ns after" \
  [max_property $all_sinks {arrival_max_rise}] \
  [max_property [concat {*}[lmap name $buffers {dict get $tree $name watch}]] {slew_max_rise slew_max_fall}]]

set_wire_rc -clock -layer Metal5
