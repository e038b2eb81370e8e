# ============================================================================
# pins.tcl : pin regions by interface, from the placed macros
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set halo  $::env(XPIC_MACRO_HALO)

# The history SRAMs bound the southwest corner's height, the lower banks the
# middle band
set history_xmin [$core xMax]
set history_ymax [$core yMin]
set band_ymin    [$core yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {[string match RM_IHPSG13_1P_512x64* $master]} {
    set history_xmin [expr {min($history_xmin, [$box xMin])}]
    set history_ymax [expr {max($history_ymax, [$box yMax])}]
  } elseif {[string match RM_IHPSG13_1P_64x64* $master]} {
    set band_ymin [expr {min($band_ymin, [$box yMin])}]
  }
}

set core_xmin   [expr {[$core xMin] / $scale}]
set core_ymin   [expr {[$core yMin] / $scale}]
set corner_xmax [expr {$core_xmin + $::env(XPIC_CORNER_WIDTH)}]
set corner_ymax [expr {$history_ymax / $scale - $halo}]
set band_low    [expr {$history_ymax / $scale + $halo}]
set band_high   [expr {$band_ymin / $scale - $halo}]
set clock_xmax  [expr {$core_xmin + 0.4 * ($corner_xmax - $core_xmin)}]
set scan_xmin   [expr {$core_xmin + 0.5 * ($corner_xmax - $core_xmin)}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# Clocks and resets beside the modem's clock generator, scan next to them
set_io_pin_constraint -region bottom:[span $core_xmin $clock_xmax] \
  -pin_names [ports_matching {clk_core rst_core_n clk_apb rst_apb_n}]
set_io_pin_constraint -region bottom:[span $scan_xmin $corner_xmax] \
  -pin_names [ports_matching {scan_*}]

# APB on the west side of the corner, samples and decisions on the west edge
# of the middle band, tap-load on its east edge
set_io_pin_constraint -region left:[span $core_ymin $corner_ymax] \
  -pin_names [ports_matching {apb_*}]
set_io_pin_constraint -region left:[span $band_low $band_high] \
  -pin_names [ports_matching {smp_* dec_*}]
set_io_pin_constraint -region right:[span $band_low $band_high] \
  -pin_names [ports_matching {tap_*}]
