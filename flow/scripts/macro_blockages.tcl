# ============================================================================
# macro_blockages.tcl : routing blockages over the SRAMs
# ============================================================================

# The SRAM abstracts obstruct Metal2 to Metal4 in pieces, and global routing
# counts the gaps between them, and between the Metal4 supply pins, as
# capacity. Detailed routing of run g then could not fit the nets that crossed
# the banks there (shorts with VDD and VSS on Metal4 over bank A of cell 1).
# Every routing layer is blocked over each SRAM, except a strip along its pin
# edge, so no signal net crosses an SRAM. Nets between the bands pass through
# the centre gap and the strip west of the history SRAMs.
set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set pin_strip  [expr {2 * $dbu}]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set x0  [$box xMin]
  set x1  [$box xMax]
  set y0  [$box yMin]
  set y1  [$box yMax]

  # Pins on the north edge (MX) or the south edge (R0)
  if {[$macro getOrient] eq "MX"} {
    set y1 [expr {$y1 - $pin_strip}]
  } else {
    set y0 [expr {$y0 + $pin_strip}]
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}
