# ============================================================================
# floorplan.tcl : outline, macros, keep-outs and pins of xpic_rls
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Outline
# ============================================================================
# The core and die were fixed at RTL freeze (52% of the synthesized area at
# 1.5:1), so they no longer follow later syntheses.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set core_width  $::env(XPIC_CORE_WIDTH)
set core_height $::env(XPIC_CORE_HEIGHT)

# The margin is a whole number of sites and rows, so that rows and tracks
# start on the same grid as the die.
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      [$site getName]
source $::env(MAKE_TRACKS)

set core      [$block getCoreArea]
set core_xmin [microns [$core xMin]]
set core_ymin [microns [$core yMin]]
set core_xmax [microns [$core xMax]]
set core_ymax [microns [$core yMax]]

# ============================================================================
# Macros
# ============================================================================
# Each macro is found by its master and its instance path. Its pins lie along
# one long edge, which faces the logic that it serves (south for R0, north
# for MX).
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set history {}
set banks   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match RM_IHPSG13_1P_512x64* $master] && [regexp {u_ram([0-9])} $name -> index]} {
    dict set history $index $inst
  } elseif {[string match RM_IHPSG13_1P_64x64* $master] && [regexp {u_cell\\?\[([0-9])\\?\].*u_bank_([ab])} $name -> cell bank]} {
    dict set banks $cell $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: no place is planned for macro $name ($master)"
  }
}
if {[dict size $history] != 2 || [dict size $banks] != 2} {
  error "floorplan: expected two history SRAMs and two cells of two banks"
}

set history_master [[dict get $history 0] getMaster]
set history_width  [microns [$history_master getWidth]]
set history_height [microns [$history_master getHeight]]
set bank_master    [[dict get $banks 0 a] getMaster]
set bank_width     [microns [$bank_master getWidth]]
set bank_height    [microns [$bank_master getHeight]]
set channel        $::env(XPIC_CHANNEL)
set halo           $::env(XPIC_MACRO_HALO)
set pin_halo       $::env(XPIC_PIN_HALO)
set spacing        $::env(XPIC_MACRO_SPACING)

# History SRAMs along the south edge, flush with the east edge. They are kept
# two halos apart, because abutting SRAMs broke M1.b and NW.b1 where their
# edges met.
set ram1_x [expr {$core_xmax - $history_width}]
set ram0_x [expr {floor(($ram1_x - $spacing - $history_width - $core_xmin) / $site_width) * $site_width + $core_xmin}]
set history_ymax [expr {$core_ymin + $history_height}]
place_macro_at [dict get $history 0] $ram0_x $core_ymin MX
place_macro_at [dict get $history 1] $ram1_x $core_ymin MX
set history_xmin $ram0_x

# Cell sandwiches in the north band, with bank B on the north edge and bank A
# below the cell's channel, cell 0 to the west and cell 1 to the east
set bank_b_y  [expr {$core_ymax - $bank_height}]
set bank_a_y  [expr {floor(($bank_b_y - $channel - $bank_height - $core_ymin) / $row_height) * $row_height + $core_ymin}]
set band_ymin $bank_a_y
set gap_xmin  [expr {$core_xmin + $bank_width}]
set gap_xmax  [expr {$core_xmax - $bank_width}]
set gap_centre [expr {round(($gap_xmin + $gap_xmax) / 2.0 / $site_width) * $site_width}]
if {$gap_xmax - $gap_xmin < 2 * $halo || $band_ymin - $history_ymax < 4 * $pin_halo} {
  error [format "floorplan: a %.1f x %.1f um core leaves no centre gap or middle band" $core_width $core_height]
}
foreach {cell x} [list 0 $core_xmin 1 $gap_xmax] {
  place_macro_at [dict get $banks $cell b] $x $bank_b_y R0
  place_macro_at [dict get $banks $cell a] $x $bank_a_y MX
}
puts [format "Channel %.1f um, centre gap %.1f um wide, middle band %.1f um high" \
  [expr {$bank_b_y - $bank_a_y - $bank_height}] [expr {$gap_xmax - $gap_xmin}] \
  [expr {$band_ymin - $history_ymax}]]

# ============================================================================
# Keep-outs
# ============================================================================
# A ring around every macro keeps cells off its supply straps, and a wider
# one off its pin edge, where the signal pins, the Metal4 supply pins and
# the diodes need room for access.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box   [$inst getBBox]
  set south [expr {[$inst getOrient] eq "R0" ? $pin_halo : $halo}]
  set north [expr {[$inst getOrient] eq "MX" ? $pin_halo : $halo}]
  set x1 [expr {max([$box xMin] - [dbu $halo],  [$core xMin])}]
  set y1 [expr {max([$box yMin] - [dbu $south], [$core yMin])}]
  set x2 [expr {min([$box xMax] + [dbu $halo],  [$core xMax])}]
  set y2 [expr {min([$box yMax] + [dbu $north], [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# The southwest corner keeps the clock entry, the port buffers and the reset
# synchronizers. A soft blockage keeps the placer's logic out of it and lets
# the later buffers in. The rest of the strip west of the history SRAMs is
# open, so history control and the APB registers sit next to their pins.
set corner_xmax [expr {$core_xmin + $::env(XPIC_CORNER_WIDTH)}]
if {$corner_xmax > $history_xmin - $halo} {
  error [format "floorplan: the %.1f um corner runs into the history SRAMs at %.1f um" \
    $::env(XPIC_CORNER_WIDTH) $history_xmin]
}
set corner [odb::dbBlockage_create $block [$core xMin] [$core yMin] [dbu $corner_xmax] [dbu $history_ymax]]
$corner setSoft
puts [format "Southwest corner %.1f x %.1f um, open strip %.1f um wide" \
  [expr {$corner_xmax - $core_xmin}] [expr {$history_ymax - $core_ymin}] \
  [expr {$history_xmin - $halo - $corner_xmax}]]

# ============================================================================
# Pins
# ============================================================================
# The pin stage of the flow places the pins again, within the same regions.
source [file join [file dirname [info script]] pins.tcl]

place_pins -hor_layers Metal3 -ver_layers Metal2 \
  -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
