# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set stage    [expr {[info exists ::env(XPIC_STAGE)] ? $::env(XPIC_STAGE) : "3_place"}]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "  PASS  %-22s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc is_physical {inst} {
  return [regexp {^sg13g2_(fill|decap|antenna)} [[$inst getMaster] getName]]
}

# A cell that drives or loads a clock net belongs to the tree
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} { return 1 }
  }
  return 0
}

proc touches_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 1 }
  }
  return 0
}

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
    set inst  [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================
puts "Floorplan check of $stage"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_box     [$floorplan getCoreArea]
set utilization  [expr {100.0 * $area / ([$core_box dx] * double([$core_box dy]))}]
set aspect       [expr {double([$core_box dx]) / [$core_box dy]}]
set target       [expr {100.0 * $::env(XPIC_UTILIZATION)}]
verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
  [format "%.2f %% at the floorplan, target %.0f +- 1" $utilization $target]
verdict aspect_ratio [expr {abs($aspect - $::env(XPIC_ASPECT)) <= 0.02}] \
  [format "%.3f, target %.2f +- 0.02" $aspect $::env(XPIC_ASPECT)]
odb::dbDatabase_destroy $floorplan_db

# ============================================================================
# Placed design
# ============================================================================
read_db $::env(RESULTS_DIR)/$stage.odb
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set halo     [expr {round($::env(XPIC_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set pin_halo [expr {round($::env(XPIC_PIN_HALO) * [$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set history {}
set banks   {}
set macros  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {u_ram([0-9])} $name -> index]} { dict set history $index $inst }
  if {[regexp {u_cell\\?\[([0-9])\\?\].*u_bank_([ab])} $name -> cell bank]} { dict set banks $cell$bank $inst }
}
verdict macro_count [expr {[llength $macros] == 6 && [dict size $history] == 2 && [dict size $banks] == 4}] \
  "[llength $macros] macros, [dict size $history] history, [dict size $banks] banks"

proc expect_macro {label inst orient edges} {
  global core
  set box  [$inst getBBox]
  set good [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  foreach {edge value} $edges {
    switch $edge {
      west  { set good [expr {$good && [$box xMin] == $value}] }
      east  { set good [expr {$good && [$box xMax] == $value}] }
      south { set good [expr {$good && [$box yMin] == $value}] }
      north { set good [expr {$good && [$box yMax] == $value}] }
    }
  }
  verdict $label $good [format "%s %s at (%.2f, %.2f)" [$inst getOrient] [$inst getPlacementStatus] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

if {[dict size $history] == 2 && [dict size $banks] == 4} {
  set ram1_west [[[dict get $history 1] getBBox] xMin]
  expect_macro history_ram0 [dict get $history 0] MX [list south [$core yMin]]
  expect_macro history_ram1 [dict get $history 1] MX [list south [$core yMin] east [$core xMax]]
  set bank_a_north [[[dict get $banks 0a] getBBox] yMax]
  expect_macro cell0_bank_b [dict get $banks 0b] R0 [list north [$core yMax] west [$core xMin]]
  expect_macro cell0_bank_a [dict get $banks 0a] MX [list west [$core xMin]]
  expect_macro cell1_bank_b [dict get $banks 1b] R0 [list north [$core yMax] east [$core xMax]]
  expect_macro cell1_bank_a [dict get $banks 1a] MX [list east [$core xMax] north $bank_a_north]

  # Floorplan regions from the placed macros
  set gap_x1     [[[dict get $banks 0b] getBBox] xMax]
  set gap_x2     [[[dict get $banks 1b] getBBox] xMin]
  set gap_y1     [[[dict get $banks 0a] getBBox] yMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap_centre [expr {round(($gap_x1 + $gap_x2) / 2.0 / $site_width) * $site_width}]
  set channel_y1 [[[dict get $banks 0a] getBBox] yMax]
  set channel_y2 [[[dict get $banks 0b] getBBox] yMin]
  set rotation_regions [dict create \
    0 [list [list [$core xMin] $channel_y1 $gap_x1 $channel_y2] [list $gap_x1 $gap_y1 $gap_centre [$core yMax]]] \
    1 [list [list $gap_x2 $channel_y1 [$core xMax] $channel_y2] [list $gap_centre $gap_y1 $gap_x2 [$core yMax]]]]
  set corner_x2 [expr {[$core xMin] + round($::env(XPIC_CORNER_WIDTH) * [$block getDbUnitsPerMicron])}]
  set corner_y2 [[[dict get $history 0] getBBox] yMax]
  set strip_x2  [expr {[[[dict get $history 0] getBBox] xMin] - $halo}]
  set band_y1   $corner_y2
  set band_y2   $gap_y1
} else {
  error "check: the macros are not those of the plan, so no region can be derived"
}

# Macros keep the kit's spacing and a routing halo between them, because the
# two history SRAMs of run j abutted and broke M1.b and NW.b1 there.
set spacing [expr {round($::env(XPIC_MACRO_SPACING) * [$block getDbUnitsPerMicron])}]
set closest 1e12
set close_pairs {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
    set closest [expr {min($closest, $distance)}]
    if {$distance < $spacing} { lappend close_pairs "[$first getName]-[$second getName]" }
  }
}
verdict macro_spacing [expr {[llength $close_pairs] == 0}] \
  [format "closest pair %.2f um apart, limit %.2f um %s" [microns $closest] [microns $spacing] [lrange $close_pairs 0 1]]

# ----------------------------------------------------------------------------
# Keep-outs and regions
# ----------------------------------------------------------------------------
# The corner is the only blockage south of the middle band outside the macro
# rings, so the strip between it and the history SRAMs takes logic.
set corner_blockages 0
set strip_blocked    0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin] &&
      [$box xMax] == $corner_x2 && [$box yMax] == $corner_y2 && [$blockage isSoft]} {
    incr corner_blockages
  } elseif {[overlaps $box [expr {$corner_x2 + $halo}] [$core yMin] [expr {$strip_x2 - $halo}] $corner_y2]} {
    incr strip_blocked
  }
}
verdict corner_keepout [expr {$corner_blockages == 1 && $strip_blocked == 0}] \
  [format "%d soft blockage of %.1f x %.1f um, %d blockages in the %.1f um strip east of it" \
    $corner_blockages [microns [expr {$corner_x2 - [$core xMin]}]] [microns [expr {$corner_y2 - [$core yMin]}]] \
    $strip_blocked [microns [expr {$strip_x2 - $corner_x2}]]]

set in_halo     {}
set in_corner   {}
set corner_area 0.0
set unplaced    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_physical $inst]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    set south [expr {[$macro getOrient] eq "R0" ? $pin_halo : $halo}]
    set north [expr {[$macro getOrient] eq "MX" ? $pin_halo : $halo}]
    if {[overlaps $box [expr {[$m xMin] - $halo}] [expr {[$m yMin] - $south}] \
                       [expr {[$m xMax] + $halo}] [expr {[$m yMax] + $north}]]} {
      lappend in_halo [$inst getName]
    }
  }
  if {[overlaps $box [$core xMin] [$core yMin] $corner_x2 $corner_y2]} {
    set corner_area [expr {$corner_area + double([$box getDX]) * [$box getDY]}]
    set name [$inst getName]
    if {![string match u_rst_core/* $name] && ![string match u_rst_apb/* $name] &&
        ![touches_port $inst] && ![is_clock_cell $inst]} {
      lappend in_corner $name
    }
  }
}
set corner_density [expr {$corner_area / (double($corner_x2 - [$core xMin]) * ($corner_y2 - [$core yMin]))}]

verdict placed [expr {$unplaced == 0}] "$unplaced cells without a place"
verdict keepouts [expr {[llength $in_halo] == 0}] \
  "[llength $in_halo] cells within [microns $halo] um of a macro or [microns $pin_halo] um of its pin edge [lrange $in_halo 0 2]"

# Every cell of a rotation unit lies inside its region, so no net of the
# unit has to cross a bank
proc inside_boxes {box boxes} {
  foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
                       [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]] {
    lassign $corner x y
    set found 0
    foreach bounds $boxes {
      lassign $bounds x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set found 1 }
    }
    if {!$found} { return 0 }
  }
  return 1
}
foreach cell {0 1} {
  set members 0
  set outside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_physical $inst] || ![$inst isPlaced]} continue
    if {[string first "u_cell\[$cell\]." [string map {\\ ""} [$inst getName]]] != 0} continue
    incr members
    if {![inside_boxes [$inst getBBox] [dict get $rotation_regions $cell]]} {
      lappend outside [$inst getName]
    }
  }
  set share [format "%d of %d cells inside the region (%.2f %%) %s" [expr {$members - [llength $outside]}] \
               $members [expr {$members ? 100.0 * ($members - [llength $outside]) / $members : 0.0}] \
               [lrange $outside 0 2]]
  if {$::env(XPIC_REGIONS) || $members == 0} {
    verdict rotation_cell_$cell [expr {$members > 0 && [llength $outside] == 0}] $share
  } else {
    # A free placement (XPIC_REGIONS = 0) is not held to the regions, so the
    # share is printed as an unmet requirement and not counted as a failure.
    puts [format "  UNMET %-22s %s; free placement (XPIC_REGIONS = 0), regions not required" \
            rotation_cell_$cell $share]
  }
}
verdict southwest_corner [expr {[llength $in_corner] == 0 && $corner_density <= 0.7}] \
  [format "%d cells other than port buffers, reset synchronizers and clock, density %.2f %s" \
    [llength $in_corner] $corner_density [lrange $in_corner 0 2]]

# ----------------------------------------------------------------------------
# Region densities
# ----------------------------------------------------------------------------
# Cell area over free area, each cell counted in the region of its centre
set zone_x1 [expr {[$core xMin] + round($::env(XPIC_ZONE_WEST) * [$block getDbUnitsPerMicron])}]
set zone_x2 [expr {$zone_x1 + round($::env(XPIC_ZONE_VECTORING) * [$block getDbUnitsPerMicron])}]
set regions [dict create \
  southwest_corner [list [list [$core xMin] [$core yMin] $corner_x2 $corner_y2]] \
  west_strip       [list [list $corner_x2 [$core yMin] $strip_x2 $corner_y2]] \
  west_zone        [list [list [$core xMin] $band_y1 $zone_x1 $band_y2]] \
  vectoring_zone   [list [list $zone_x1 $band_y1 $zone_x2 $band_y2]] \
  filter_zone      [list [list $zone_x2 $band_y1 [$core xMax] $band_y2]] \
  rotation_cell_0  [dict get $rotation_regions 0] \
  rotation_cell_1  [dict get $rotation_regions 1]]
set region_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [is_physical $inst] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {region boxes} $regions {
    set found 0
    foreach bounds $boxes {
      lassign $bounds x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set found 1 }
    }
    if {$found} {
      dict incr region_area $region [expr {[$box getDX] * [$box getDY]}]
      break
    }
  }
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "  INFO  utilization            cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f %%" \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
# Free area is the region less its macros and keep-out rings
dict for {region boxes} $regions {
  set total 0.0
  set free  0.0
  foreach bounds $boxes {
    lassign $bounds x1 y1 x2 y2
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set total [expr {$total + $area}]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set m [$blockage getBBox]
      set dx [expr {min($x2, [$m xMax]) - max($x1, [$m xMin])}]
      set dy [expr {min($y2, [$m yMax]) - max($y1, [$m yMin])}]
      if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
    set free [expr {$free + $area}]
  }
  set used [expr {[dict exists $region_area $region] ? [dict get $region_area $region] : 0}]
  puts [format "  INFO  density %-16s %5.1f %% of %9.0f um2 free (%9.0f um2 in all)" $region \
    [expr {$free > 0 ? 100.0 * $used / $free : 0.0}] [expr {$free / 1e6}] [expr {$total / 1e6}]]
}

# Where the middle band's units were placed
foreach {unit zone} {u_vectoring vectoring_zone u_filter filter_zone u_tapload filter_zone
                     u_history west_zone u_apb_regs west_zone u_cdc west_zone u_sequencer west_zone} {
  lassign [lindex [dict get $regions $zone] 0] x1 y1 x2 y2
  set count 0
  set inside 0
  set sum_x 0.0
  foreach inst [$block getInsts] {
    if {![string match $unit/* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
    set sum_x [expr {$sum_x + $x}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { incr inside }
  }
  if {$count} {
    puts [format "  INFO  unit %-14s %5d cells, %5.1f %% in %s, centre x %.0f um" $unit $count \
      [expr {100.0 * $inside / $count}] $zone [microns [expr {$sum_x / $count}]]]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set misplaced {}
set shape_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set shape_layers [[$shape getTechLayer] getName] 1
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$x <= [$core xMin]} {
        set side west
      } elseif {$x >= [$core xMax]} {
        set side east
      } elseif {$y <= [$core yMin]} {
        set side south
      } else {
        set side north
      }
      if {[regexp {^(clk_|rst_|scan_)} $name]} {
        set good [expr {$side eq "south" && $x <= $corner_x2}]
      } elseif {[string match apb_* $name]} {
        set good [expr {$side eq "west" && $y <= $corner_y2}]
      } elseif {[regexp {^(smp_|dec_)} $name]} {
        set good [expr {$side eq "west" && $y >= $band_y1 && $y <= $band_y2}]
      } elseif {[string match tap_* $name]} {
        set good [expr {$side eq "east" && $y >= $band_y1 && $y <= $band_y2}]
      } else {
        set good 0
      }
      if {!$good} { lappend misplaced "$name ($side)" }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      dict set shape_layers [[$wire getTechLayer] getName] 1
    }
  }
}
set used [dict keys $shape_layers]
set above {}
foreach layer [concat $used [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]] {
  if {$layer ni $order} { lappend above $layer }
}
verdict routing_layers [expr {[llength $above] == 0}] \
  "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins and straps on [lsort $used]"
verdict fill_cells [expr {![string match *decap* $::env(FILL_CELLS)]}] "FILL_CELLS $::env(FILL_CELLS)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  return ""
}

# The flop or port that feeds an input, through buffers, delay cells and
# the scan_out gate
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} { return $driver }
    set inst [lindex $driver 1]
    if {[$inst findITerm SCD] ne "NULL"} { return $driver }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return [list other [$inst getName]] }
    set net [$input getNet]
  }
  return ""
}

# Spare flops (XPIC_SPARE_PATTERN, none by default) with their clock pin on
# a tie cell belong to no chain
set spare_pattern [expr {[info exists ::env(XPIC_SPARE_PATTERN)] ? $::env(XPIC_SPARE_PATTERN) : ""}]
set spare_flops 0
set all_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  if {[string match *lgcp* [$master getName]]} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set tied 0
    if {$clock_net ne "NULL"} {
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      incr spare_flops
      continue
    }
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    dict set all_flops [$inst getName] 0
  }
}
verdict scan_flops [expr {[llength $plain] == 0}] \
  "[dict size $all_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

set chain_problems {}
set chain_sizes {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "clk_core" : "clk_apb"}]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set source [scan_source [$port getNet]]
  set length 0
  set last ""
  while {[lindex $source 0] eq "inst"} {
    set inst [lindex $source 1]
    set name [$inst getName]
    if {$last eq ""} { set last $name }
    if {![dict exists $all_flops $name] || [dict get $all_flops $name]} {
      lappend chain_problems "chain $chain meets $name twice or off the list"
      break
    }
    dict set all_flops $name 1
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ne $expected} { lappend chain_problems "chain $chain holds $name of '$clock'" }
    incr length
    set source [scan_source [[$inst findITerm SCD] getNet]]
  }
  if {$source ne [list port "scan_in\[$chain\]"]} {
    lappend chain_problems "chain $chain starts at '$source'"
  }
  if {[string match *stage1* $last]} {
    lappend chain_problems "chain $chain ends on synchronizer stage $last"
  }
  lappend chain_sizes $length
}
set unchained 0
dict for {name seen} $all_flops { if {!$seen} { incr unchained } }
set spare_note [expr {$spare_pattern ne "" ? ", $spare_flops spare flops on their tie" : ""}]
verdict scan_chains [expr {[llength $chain_problems] == 0 && $unchained == 0}] \
  "lengths $chain_sizes, $unchained flops in no chain$spare_note [lrange $chain_problems 0 2]"

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
