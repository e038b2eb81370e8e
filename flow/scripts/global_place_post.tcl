# ============================================================================
# global_place_post.tcl : regions, SRAM pin cells and scan chains
# ============================================================================

source $::env(XPIC_SCRIPTS)/regions.tcl
project_region_cells

# ----------------------------------------------------------------------------
# Cells at the SRAM pins
# ----------------------------------------------------------------------------
# Each SRAM pin is driven or loaded from just beyond its pin edge's keep-out,
# so that no SRAM pin sees a long wire. Left where the global placer put them,
# history A_DOUT pins of run j drove up to 91 fF against their limit of 64 fF,
# and in run u the A_BM pins, whose nets each reach both banks of a rotation
# cell, saw 1.03 ns slews against 0.60 ns at global route.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set ::pin_clearance [expr {round(($::env(XPIC_PIN_HALO) + 1.0) * $dbu)}]

# Row position of the n-th cell away from a macro's pin edge, n from 0
proc pin_edge_y {macro height n} {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    return [expr {[$box yMax] + $::pin_clearance + $n * $height}]
  }
  return [expr {[$box yMin] - $::pin_clearance - ($n + 1) * $height}]
}

# Clock pins are left to the tree, and constants need no buffer
proc is_clock_pin {iterm} {
  return [string match *CLK [[$iterm getMTerm] getName]]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_sequential {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" || [$inst findITerm D] ne "NULL"}]
}

# The loads of a net other than the given instance
proc other_pins {net inst} {
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend others $iterm }
  }
  return $others
}

# The single load of an SRAM output moves beside the pin. Where it is the
# read-enable multiplexer of a capture flop, the flop follows it one row
# further out, so that the captured path stays short too.
set pin_cells 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[is_clock_pin $pin]} continue
    set others [other_pins $net $macro]
    if {[llength $others] != 1} continue
    set cell [[lindex $others 0] getInst]
    if {[[$cell getMaster] isBlock]} continue
    set x [[$pin getBBox] xMin]
    $cell setLocation $x [pin_edge_y $macro [[$cell getMaster] getHeight] 0]
    incr pin_cells
    if {![$pin isOutputSignal] || [is_sequential $cell]} continue
    set next "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    if {$next eq "NULL"} continue
    set loads [other_pins $next $cell]
    if {[llength $loads] == 1 && [is_sequential [[lindex $loads 0] getInst]]} {
      set flop [[lindex $loads 0] getInst]
      $flop setLocation $x [pin_edge_y $macro [[$flop getMaster] getHeight] 1]
      incr pin_cells
    }
  }
}
puts "Cells moved beside their SRAM pins: $pin_cells"

# An SRAM input net that also reaches another SRAM gets a buffer for each
# SRAM, beside that SRAM's pins on the net.
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set pin_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [is_tie_net $net]} continue
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal] && ![is_clock_pin $iterm]} {
      dict lappend groups [$inst getName] $iterm
    }
  }
  if {[dict size $groups] < 2} continue
  dict for {name pins} $groups {
    set macro [$block findInst $name]
    set xs [lmap pin $pins { [$pin getBBox] xMin }]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set buffer [odb::dbInst_create $block $pin_buffer "pin_buffer_$pin_buffers"]
    set branch [odb::dbNet_create $block "pin_buffer_net_$pin_buffers"]
    $buffer setLocation $x [pin_edge_y $macro [$pin_buffer getHeight] 0]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
      $pin disconnect
      $pin connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr pin_buffers
  }
}
puts "Buffers inserted at SRAM inputs shared between SRAMs: $pin_buffers"

source $::env(XPIC_SCRIPTS)/scan_stitch.tcl
