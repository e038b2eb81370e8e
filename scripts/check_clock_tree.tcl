# ============================================================================
# check_clock_tree.tcl : core clock insertion delay and skew
# ============================================================================

set root      [file normalize [file join [file dirname [info script]] ..]]
set odb       [expr {[info exists ::env(CLOCK_CHECK_ODB)] ? $::env(CLOCK_CHECK_ODB) : "$root/build/xpic_rls/final.odb"}]
set spef_dir  [expr {[info exists ::env(CLOCK_CHECK_SPEF_DIR)] ? $::env(CLOCK_CHECK_SPEF_DIR) : "$root/build/xpic_rls/views"}]
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set max_insertion 2.7
set max_skew      0.6

# Sinks that a change in metal added, by instance name (spare_*, say), and
# how many of them clk_core must reach. Empty, none are looked for.
set new_pattern [expr {[info exists ::env(CLOCK_CHECK_NEW_SINKS)] ? $::env(CLOCK_CHECK_NEW_SINKS) : ""}]
set new_count   [expr {[info exists ::env(CLOCK_CHECK_NEW_SINK_COUNT)] ? $::env(CLOCK_CHECK_NEW_SINK_COUNT) : ""}]

set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib   typ_1p20V_25C]]
set modes [dict create \
  func  [list $root/flow/constraints/xpic_rls_func.sdc  $root/flow/constraints/xpic_rls.sdc] \
  shift [list $root/flow/constraints/xpic_rls_shift.sdc $root/flow/constraints/xpic_rls.sdc]]

proc corner_libs {corner} {
  lassign [dict get $::liberty $corner] cells suffix
  set files [list $cells]
  foreach sram $::srams {
    lappend files $::sram_dir/lib/${sram}_$suffix.lib
  }
  return $files
}

# ============================================================================
# Driver: one session for each corner and mode
# ============================================================================
# Latencies mix when several corners share a session, so every corner and
# mode is timed by a fresh openroad running this same file.
if {![info exists ::env(CLOCK_CHECK_CORNER)]} {
  puts "Clock tree check of $odb"
  if {![file exists $odb]} {
    puts "FAIL  no database $odb"
    exit 1
  }
  set failures 0
  set sessions 0
  foreach corner {slow fast typ} {
    set missing {}
    foreach file [corner_libs $corner] {
      if {![file exists $file]} { lappend missing $file }
    }
    if {[llength $missing]} {
      if {$corner eq "typ"} {
        puts "INFO  typ   no Liberty view [lindex $missing 0], corner not timed"
        continue
      }
      puts "FAIL  $corner  no Liberty view [lindex $missing 0]"
      incr failures
      continue
    }
    foreach mode [dict keys $modes] {
      set ::env(CLOCK_CHECK_CORNER) $corner
      set ::env(CLOCK_CHECK_MODE)   $mode
      set ::env(CLOCK_CHECK_ODB)    $odb
      set status [catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} output]
      set result [lsearch -inline -regexp [split $output "\n"] {^(PASS|FAIL) +[a-z]+ +[a-z]+ }]
      foreach line [split $output "\n"] {
        if {[regexp {^(PASS|FAIL|INFO|NOTE|  )} $line]} { puts $line }
      }
      incr sessions
      if {$status || ![string match PASS* $result]} {
        if {$result eq ""} {
          puts "FAIL  $corner $mode  session ended without a result"
          puts [join [lsearch -all -inline -regexp [split $output "\n"] {(?i)error|abnormal}] "\n"]
        }
        incr failures
      }
    }
  }
  unset ::env(CLOCK_CHECK_CORNER)
  if {$failures || !$sessions} {
    puts "CLOCK TREE CHECK FAIL ($failures of $sessions sessions)"
    exit 1
  }
  puts "CLOCK TREE CHECK PASS ($sessions sessions)"
  exit 0
}

# ============================================================================
# Session: one corner, one mode
# ============================================================================
set corner $::env(CLOCK_CHECK_CORNER)
set mode   $::env(CLOCK_CHECK_MODE)
set_thread_count 4

foreach file [corner_libs $corner] {
  read_liberty $file
}
read_db $odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach file [dict get $modes $mode] {
  source $file
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef [file join $spef_dir xpic_rls_$corner.spef]
if {[file exists $spef]} {
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  set parasitics "read from [file tail $spef]"
  set mark ""

  # A clock net that the SPEF leaves out would be timed without its wire.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} {
    puts "FAIL  $corner $mode  report_parasitic_annotation gave no count"
    exit 1
  }
  set block [ord::get_db_block]
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set split [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set pin [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      lappend missing [[$pin getNet] getName]
    }
  }
  set missing [lsort -unique $missing]
  if {[llength $missing]} {
    puts "FAIL  $corner $mode  [llength $missing] clock nets without parasitics in [file tail $spef], first [lindex $missing 0]"
    exit 1
  }
} else {
  source $platform/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set mark " (estimated)"
  puts "NOTE  $corner $mode  no SPEF at $spef, so parasitics are $parasitics"
}

# Insertion is read with the SDC's 5% late derate, so that extraction and
# OCV together stay within the limit. Derates are then taken off, so that
# skew is the spread of the tree itself and not the OCV margin that timing
# adds to every latency.
set derated_late {}
foreach pin [get_pins -hierarchical -filter "direction == input && is_clock == 1"] {
  if {[lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] < 0} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival < 1e10} { lappend derated_late $arrival }
}
unset_timing_derate

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A sink is any clock input of a cell that is not a buffer or an inverter:
# flops, clock gates and SRAMs.
set core_clock [get_clocks clk_core]
set sinks  {}
set kinds  [dict create flop 0 gate 0 sram 0 other 0]
foreach pin [get_pins -hierarchical -filter "direction == input && is_clock == 1"] {
  if {[lsearch -exact [get_property $pin clocks] $core_clock] < 0} continue
  set cell [get_property [sta::Pin_instance $pin] ref_name]
  set lib_cell [get_lib_cells */$cell]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
  if {$cell in $srams} {
    set kind sram
  } elseif {[string match sg13g2_*lgcp* $cell]} {
    set kind gate
  } elseif {[string match sg13g2_*df* $cell]} {
    set kind flop
  } else {
    set kind other
  }
  dict incr kinds $kind
  lappend sinks [list $pin $kind]
}

# Every register that the timer clocks by clk_core must be among them.
set missed 0
set found [dict create]
foreach sink $sinks { dict set found [get_full_name [lindex $sink 0]] 1 }
foreach pin [all_registers -clock_pins -clock clk_core] {
  if {![dict exists $found [get_full_name $pin]]} { incr missed }
}

# ----------------------------------------------------------------------------
# Latency at every sink
# ----------------------------------------------------------------------------
set late    {}
set early   {}
set unknown {}
set register_late  {}
set register_early {}
set gate_late      {}
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set max  [get_property $pin arrival_max_rise]
  set min  [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min] || $max > 1e10 || $min < -1e10} {
    lappend unknown $name
    continue
  }
  lappend late  [list $max $name]
  lappend early [list $min $name]
  if {$kind ne "gate"} {
    lappend register_late  $max
    lappend register_early $min
  } else {
    lappend gate_late $max
  }
}
set late  [lsort -real -decreasing -index 0 $late]
set early [lsort -real -increasing -index 0 $early]

if {![llength $late]} {
  puts "FAIL  $corner $mode  no clk_core sink has an arrival"
  exit 1
}
# Skew is the spread over the registers (flops and SRAMs). A clock gate is a
# cell of the tree whose own enable timing sign-off checks, so its pin is
# reported apart and only bounds the insertion.
if {![llength $derated_late]} {
  puts "FAIL  $corner $mode  no clk_core clock pin has a derated arrival"
  exit 1
}
set insertion_max [tcl::mathfunc::max {*}$derated_late]
set underated_max [lindex $late 0 0]
set insertion_min [lindex $early 0 0]
if {![llength $register_late]} {
  puts "FAIL  $corner $mode  no flop or SRAM among the clk_core sinks"
  exit 1
}
set register_max [tcl::mathfunc::max {*}$register_late]
set register_min [tcl::mathfunc::min {*}$register_early]
set skew         [expr {$register_max - $register_min}]

# New sinks
set added {}
if {$new_pattern ne ""} {
  foreach entry $late {
    lassign $entry max name
    if {[string match $new_pattern [get_full_name [sta::Pin_instance [get_pins $name]]]]} { lappend added $entry }
  }
}
set added_ok [expr {$new_count eq "" || [llength $added] == $new_count}]

set passed [expr {$insertion_max <= $max_insertion && $skew <= $max_skew && !$missed && ![llength $unknown]
                  && [dict get $kinds sram] > 0 && [dict get $kinds flop] > 0 && $added_ok}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%s  %-5s %-5s sinks %d (flops %d, gates %d, SRAMs %d, other %d), insertion %.3f to %.3f ns (%.3f with the late derate), skew %.3f ns%s, specification's limits %.1f and %.1f ns" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $mode [llength $sinks] \
  [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds sram] [dict get $kinds other] \
  $register_min $underated_max $insertion_max $skew $mark $max_insertion $max_skew]
puts "      parasitics $parasitics"
if {[llength $gate_late]} {
  puts [format "      clock gate pins: %.3f to %.3f ns" [tcl::mathfunc::min {*}$gate_late] [tcl::mathfunc::max {*}$gate_late]]
}
foreach entry [lrange $late 0 2] {
  puts [format "      latest   %.3f ns  %s" {*}$entry]
}
foreach entry [lrange $early 0 2] {
  puts [format "      earliest %.3f ns  %s" {*}$entry]
}
if {$new_pattern ne ""} {
  puts [format "      new sinks %d matching %s%s%s" [llength $added] $new_pattern \
    [expr {$new_count eq "" ? "" : ", $new_count expected"}] \
    [join [lmap entry $added {format ", %s %.3f ns" [lindex $entry 1] [lindex $entry 0]}] ""]]
}
if {$missed} {
  puts "      $missed clk_core registers are not among the sinks"
}
if {[llength $unknown]} {
  puts "      [llength $unknown] sinks without an arrival, such as [lrange $unknown 0 2]"
}
exit [expr {$passed ? 0 : 1}]
