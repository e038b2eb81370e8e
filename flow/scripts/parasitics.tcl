# ============================================================================
# parasitics.tcl : corner SPEF files from the routed wires
# ============================================================================

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Under a kept module the tree builder escapes the slashes in the names of
# its buffers and nets, while the other cells carry plain ones. A SPEF file
# can be read back with one form only, so every name takes the plain form.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "Names with escaped slashes made plain: $renamed"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rules are nominal. Sign-off takes the spread of its minimum and
# maximum rule sets as a capacitance scale of 1.12 at slow and 0.88 at fast,
# so each corner gets its own copy of the SPEF file with that unit. Flat names
# hold a slash, so the copies use a divider that no name holds.
proc write_corner_spefs {stem} {
  set scale [dict create slow 1.12 fast 0.88 typ 1.0]

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  file delete $::env(DESIGN_NAME).totCap

  set channel [open $stem.spef r]
  set text [read $channel]
  close $channel
  foreach corner $::env(CORNERS) {
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $scale $corner] PF" \
                                               "*DIVIDER /" "*DIVIDER |"] $text]
    close $channel
  }
  file delete $stem.spef
}

proc read_corner_spefs {stem} {
  foreach corner $::env(CORNERS) {
    sta::set_path_divider |
    read_spef -corner $corner ${stem}_$corner.spef
    sta::set_path_divider /
  }
}

# Stops on a routed net that the SPEF files leave without parasitics. Drivers
# without a load (unread inputs and SRAM outputs) have no wire to annotate.
proc require_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} {
    error "parasitics: report_parasitic_annotation gave no count"
  }
  set block [ord::get_db_block]
  set unloaded 0
  set missing {}
  # The tie nets of spare cells (XPIC_SPARE_PATTERN, none by default) hold a
  # constant, and extraction leaves some of their abutting pins unconnected.
  set spare_pattern [expr {[info exists ::env(XPIC_SPARE_PATTERN)] ? $::env(XPIC_SPARE_PATTERN) : ""}]
  set spares 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {$spare_pattern ne "" && [string match $spare_pattern $name]} {
      incr spares
      continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set routed [$port getNet]
    } else {
      set split [string last / $name]
      set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set pin   [expr {$inst ne "NULL" ? [$inst findITerm [string range $name [expr {$split + 1}] end]] : "NULL"}]
      set routed [expr {$pin ne "NULL" ? [$pin getNet] : "NULL"}]
    }
    if {$routed eq "NULL" || [$routed getWire] eq "NULL"
        || [llength [$routed getITerms]] + [llength [$routed getBTerms]] < 2} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {$spare_pattern ne ""} {
    puts "Spare drivers not counted: $spares"
  }
  puts "Drivers without parasitics: $unloaded without a routed load, [llength $missing] routed"
  if {[llength $missing]} {
    error "parasitics: no parasitics on [llength $missing] routed nets, first [lindex $missing 0]"
  }
}
