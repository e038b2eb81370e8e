# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_chains 7
set stripe [expr {40 * $dbu}]

# The clock port that a clock pin hangs from, through buffers and gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Every port reaches logic through a buffer at the port. The scan ports get
# their loads only here, after port buffering, so the buffers are added here.
proc port_buffer {name} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $name]
  set label  [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "port_buffer_$label"]
  set pin    [[lindex [$bterm getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 20000)}] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Port buffer output that an input port's logic reads
proc port_input_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  set buffer [port_buffer $name]
  set output [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

# ============================================================================
# Scan flops by clock
# ============================================================================
# Spare flops (XPIC_SPARE_PATTERN, none by default) join no chain, and with
# XPIC_KEEP_DONT_TOUCH set the sweep below leaves dont_touch cells alone
set spare_pattern   [expr {[info exists ::env(XPIC_SPARE_PATTERN)] ? $::env(XPIC_SPARE_PATTERN) : ""}]
set keep_dont_touch [expr {[info exists ::env(XPIC_KEEP_DONT_TOUCH)] && $::env(XPIC_KEEP_DONT_TOUCH)}]

set flops [dict create clk_core {} clk_apb {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

# Serpentine order in stripes of 40 um from south to north, west to east in
# even stripes and east to west in odd ones, so neighbours in a chain are
# neighbours on the die.
proc by_location {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops [by_location [dict get $flops clk_core] $stripe]
set apb_flops  [by_location [dict get $flops clk_apb] $stripe]

set chains {}
set count  [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $apb_flops

# ============================================================================
# Stitching
# ============================================================================
set scan_enable [port_input_net scan_en]
port_input_net scan_mode
set and_master  [[ord::get_db] findMaster sg13g2_and2_1]

set chain 0
foreach members $chains {
  # A chain must not end on a synchronizer's first stage, whose output may
  # be metastable in the cycle after a crossing.
  set end [expr {[llength $members] - 1}]
  set last $end
  while {$last > 0 && [string match *stage1* [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {$last != $end} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  set previous [port_input_net "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set previous [output_net $inst Q]
  }

  # scan_out is low in functional operation, so the last flop reaches the
  # port's buffer through an AND with scan_en, placed at the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} { $port disconnect }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $port connect $out_net
  set buffer [port_buffer "scan_out\[$chain\]"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated_net
  # The southwest corner's soft blockage holds only port cells, so the gate
  # stands just east of it.
  lassign [$buffer getLocation] x y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}

# The tie cells and buffers that drove scan_out in the RTL drive nothing now
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+)$} $master]} continue
    if {$keep_dont_touch && [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
