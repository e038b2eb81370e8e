# ============================================================================
# macro_antennas.tcl : diodes at the SRAM edges before global routing
# ============================================================================

# The SRAM abstracts carry no antenna values, so check_antennas cannot see a
# long wire that ends on an SRAM input or starts at an SRAM output. A diode
# goes beside each SRAM input pin and beside each cell input that an SRAM
# output drives.

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set diode_count 0
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance   [expr {round(($::env(XPIC_PIN_HALO) + 2.0) * $dbu)}]

proc place_diode {name x y net} {
  set inst [odb::dbInst_create [ord::get_db_block] \
    [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box    [$macro getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]

  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [$pin_box xMin]

    # Input diode just beyond the pin halo, which stays free for pin access
    if {[$pin isInputSignal]} {
      set y [expr {[$pin_box yMin] > $centre ? [$box yMax] + $clearance : [$box yMin] - $clearance - $row_height}]
      place_diode "antenna_macro_$diode_count" $x $y $net
      incr diode_count
      continue
    }

    # Output diode at every load
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        set location [[$load getInst] getLocation]
        place_diode "antenna_macro_$diode_count" [lindex $location 0] [lindex $location 1] $net
        incr diode_count
      }
    }
  }
}
puts "Diodes at SRAM edges: $diode_count"

global_connect
detailed_placement
check_placement -verbose
