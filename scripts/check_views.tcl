# ============================================================================
# check_views.tcl : read back one hand-off view
# ============================================================================

set view   $::env(CHECK_VIEW)
set odb    $::env(CHECK_ODB)
set design xpic_rls

proc verdict {good text} {
  puts [format "%s  %-28s %s" [expr {$good ? "PASS" : "FAIL"}] [file tail $::view] $text]
  if {!$good} { incr ::failures }
}

set failures 0
if {![file exists $view] || [file size $view] == 0} {
  verdict 0 "missing or empty"
  exit 1
}
set channel [open $view r]
set text [read $channel]
close $channel

# Signal ports of the layout, by name and direction
read_db $odb
set block [ord::get_db_block]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set directions [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

switch -glob -- [file tail $view] {
  *.lef {
    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text]
    set pin_names [lmap {line name} $pins {set name}]
    set signal_pins [lsearch -all -inline -not -regexp $pin_names {^(VDD|VSS)$}]
    verdict [expr {[lsort $signal_pins] eq [lsort [dict keys $directions]]}] \
      "[llength $signal_pins] signal pins, [dict size $directions] in the layout"

    foreach {supply use} {VDD POWER VSS GROUND} {
      set body ""
      regexp "\n\\s*PIN $supply\\s*\n(.*?)\n\\s*END $supply\\s*\n" $text -> body
      set layers [lsort -unique [regexp -all -inline -line {LAYER\s+\S+} $body]]
      verdict [expr {[regexp "USE $use" $body] && $layers eq {{LAYER TopMetal1}}}] \
        "$supply pin: [expr {$body eq {} ? {none} : "USE $use, [join $layers {, }]"}]"
    }

    set obstruction ""
    regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstruction
    set obstructed [lmap {line name} [regexp -all -inline -line {LAYER\s+(\S+)} $obstruction] {set name}]
    verdict [expr {$obstructed eq {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}}] \
      "obstructions on [expr {[llength $obstructed] ? [join $obstructed {, }] : {no layer}}]"

    set top [regexp -all -line {LAYER\s+TopMetal2\M} $text]
    verdict [expr {$top == 0}] "$top TopMetal2 shapes or obstructions"
  }

  *.lib {
    # ------------------------------------------------------------------------
    # Timing model, read back by the timer
    # ------------------------------------------------------------------------
    regexp {_(func|shift)_(slow|typ|fast)\.lib$} $view -> mode corner
    read_liberty $view
    set cell [get_lib_cells ${design}_${mode}_$corner/$design]

    # Arcs expected at each port. The unread bits of apb_wdata and the test
    # controls, which case analysis holds, have none. The resets have no
    # hold arc because their release is synchronized inside the block.
    set clocks {clk_core clk_apb}
    set held   {^scan_mode$ ^scan_en$ {^apb_wdata\[(1[5-9]|2[0-9]|3[01])\]$}}
    if {$mode eq "func"} {
      lappend held {^scan_(in|out)\[[0-7]\]$}
    }

    set found [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      set to   [$arc_set to]
      set from [$arc_set from]
      set port [$to name]
      switch -- [$arc_set role] {
        "setup"               { set kind setup }
        "hold"                { set kind hold }
        "Reg Clk to Q"        { set kind clock_to_output }
        "min clock tree path" { set kind insertion_min }
        "max clock tree path" { set kind insertion_max }
        default               { set kind "other ([$arc_set role])" }
      }
      if {$from ne "NULL" && [$from name] ni $clocks} {
        set kind "other (from [$from name])"
      }
      dict lappend found $port $kind
    }

    set wrong {}
    set counts [dict create setup 0 hold 0 clock_to_output 0 insertion_min 0 insertion_max 0]
    dict for {port direction} $directions {
      set kinds [lsort [expr {[dict exists $found $port] ? [dict get $found $port] : {}}]]
      set is_held 0
      foreach pattern $held {
        if {[regexp $pattern $port]} { set is_held 1 }
      }
      if {$port in $clocks} {
        set expected {insertion_max insertion_min}
      } elseif {$is_held} {
        set expected {}
      } elseif {[string match rst_*_n $port]} {
        set expected {setup}
      } elseif {$direction eq "input"} {
        set expected {hold setup}
      } else {
        set expected {clock_to_output}
      }
      if {$kinds ne $expected} {
        lappend wrong "$port has {$kinds}, expected {$expected}"
      }
      foreach kind $kinds {
        if {[dict exists $counts $kind]} { dict incr counts $kind }
      }
    }
    foreach port [dict keys $found] {
      if {![dict exists $directions $port]} { lappend wrong "$port is no port of the layout" }
    }
    verdict [expr {![llength $wrong]}] \
      "[join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }][expr {[llength $wrong] ? "; [llength $wrong] ports wrong, such as [lindex $wrong 0]" : ""}]"
  }

  *.spef {
    set nets [regexp -all -line {^\*D_NET } $text]
    regexp -line {^\*C_UNIT (\S+) PF$} $text -> unit
    verdict [expr {$nets > 0 && [info exists unit]}] "$nets nets, capacitance unit [expr {[info exists unit] ? "$unit pF" : {missing}}]"
  }

  *.v {
    set module [regexp "\nmodule $design\[ (\]" $text]
    set cells  [regexp -all -line {^\s+sg13g2_sdf\w+\s} $text]
    verdict [expr {$module && $cells > 0}] "module $design [expr {$module ? {present} : {missing}}], $cells scan flops"
  }

  *.sdc {
    set clocks [regexp -all -line {^create_clock } $text]
    set budgets [regexp -all -line {^set_(input|output)_delay } $text]
    set settings [regexp -all -line {^(set_load|set_driving_cell|set_timing_derate|set_propagated_clock)\M} $text]
    verdict [expr {$clocks == 2 && $budgets > 0 && $settings == 0}] \
      "$clocks clocks, $budgets port delays, $settings flow settings"
  }

  default {
    verdict 0 "no check for this kind of view"
  }
}
exit [expr {$failures ? 1 : 0}]
