# ============================================================================
# dump_layout.tcl : cells, pins and ports of a database as Tcl lists
# ============================================================================

read_db $::env(XPIC_FREEZE_DB)
set block [ord::get_db_block]
set out [open $::env(XPIC_FREEZE_LAYOUT) w]

# Cells with their connected signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  lassign [$inst getLocation] x y
  puts $out [list I [$inst getName] [$master getName] $x $y [$inst isDoNotTouch]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm isOutputSignal]]
  }
}

# Nets with wires on the held layers
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set layers {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      if {[$s isVia]} {
        set via [$s getTechVia]
        if {$via eq "NULL"} {
          set via [$s getVia]
        }
        foreach box [$via getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      } else {
        dict set layers [[$s getTechLayer] getName] 1
      }
    }
  }
  foreach layer $::env(XPIC_FREEZE_HELD_LAYERS) {
    if {[dict exists $layers $layer]} {
      puts $out [list H [$net getName]]
      break
    }
  }
}

# Ports
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  puts $out [list T [$port getName] [[$port getNet] getName] [$port getIoType] [$box xMin] [$box yMin]]
}
close $out
