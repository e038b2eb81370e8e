# ============================================================================
# regions.tcl : rotation cell regions during placement
# ============================================================================

# Each rotation cell keeps to its channel and the half of the centre gap
# beside it, down to the level of bank A's south edge, so that no net of a
# cell crosses a bank. The regions are kept by moving cells and legalizing
# them between placement blockages, because fences (dbRegion) do not serve.
# The global placer counts the block's whole fixed area against each fence
# (GPL-0301 at 3,280%), and the detailed placer misaligned cells to the fence
# edges and failed its own check on cells across the two boxes of one region.

# Regions from the banks, on the site and row grid
proc region_geometry {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_cell\\?\[([0-9])\\?\].*u_bank_([ab])} [$inst getName] -> cell side]} {
      set bank($cell$side) [$inst getBBox]
    }
  }
  set x0 [$core xMin]
  set y0 [$core yMin]
  set gap_x1     [expr {$x0 + round(([$bank(0a) xMax] - $x0) / double($site_width)) * $site_width}]
  set gap_x2     [expr {$x0 + round(([$bank(1a) xMin] - $x0) / double($site_width)) * $site_width}]
  set gap_centre [expr {$x0 + round(($gap_x1 + $gap_x2 - 2 * $x0) / 2.0 / $site_width) * $site_width}]
  set channel_y1 [expr {$y0 + round(([$bank(0a) yMax] - $y0) / double($row_height)) * $row_height}]
  set channel_y2 [expr {$y0 + round(([$bank(0b) yMin] - $y0) / double($row_height)) * $row_height}]
  set band_y     [expr {$y0 + round(([$bank(0a) yMin] - $y0) / double($row_height)) * $row_height}]
  return [dict create \
    band_y $band_y gap_centre $gap_centre \
    core [list $x0 $y0 [$core xMax] [$core yMax]] \
    0 [list [list $x0 $channel_y1 $gap_x1 $channel_y2] [list $gap_x1 $band_y $gap_centre [$core yMax]]] \
    1 [list [list $gap_x2 $channel_y1 [$core xMax] $channel_y2] [list $gap_centre $band_y $gap_x2 [$core yMax]]]]
}

# Region that a cell belongs to. A rotation cell's own logic and a buffer
# without a unit in the north band get 0 or 1, every other cell -1.
proc region_of {inst geometry} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_cell\[([0-9])\]\.} $name -> cell]} {
    return $cell
  }
  if {[string match u_* $name]} {
    return -1
  }
  lassign [$inst getLocation] x y
  if {$y < [dict get $geometry band_y]} {
    return -1
  }
  return [expr {$x < [dict get $geometry gap_centre] ? 0 : 1}]
}

# Standard cells that placement may move
proc movable_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend cells $inst
  }
  return $cells
}

# The global placer spreads a cell's logic past its region's edges, where it
# shares nets with the middle band. Each cell of a rotation unit outside its
# region moves to the nearest place inside it. Other cells stay where the
# global placer put them, in a region too. When run n moved them out of its
# regions, the vectoring unit's multiplier 2 missed setup by 2.8 ns at
# placement.
proc project_region_cells {} {
  if {!$::env(XPIC_REGIONS)} return
  set geometry [region_geometry]
  set members_moved 0
  foreach inst [movable_cells] {
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set region [region_of $inst $geometry]
    if {$region < 0} continue
    set boxes  [dict get $geometry $region]
    set inside 0
    foreach bounds $boxes {
      lassign $bounds x1 y1 x2 y2
      if {$x >= $x1 && $x + $width <= $x2 && $y >= $y1 && $y + $height <= $y2} { set inside 1 }
    }
    if {!$inside} {
      set best 1e18
      foreach bounds $boxes {
        lassign $bounds x1 y1 x2 y2
        set cx [expr {min(max($x, $x1), $x2 - $width)}]
        set cy [expr {min(max($y, $y1), $y2 - $height)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
          set best $distance
          set target [list $cx $cy]
        }
      }
      $inst setLocation {*}$target
      incr members_moved
    }
  }
  puts "Region cells moved in: $members_moved"
}

# Legalization in three passes, first each rotation cell's logic with
# everything outside its half of the north band blocked, then the rest around
# them. Cells outside the pass are fixed meanwhile.
proc legalize_in_regions {} {
  if {!$::env(XPIC_REGIONS)} {
    detailed_placement
    return
  }
  set block    [ord::get_db_block]
  set geometry [region_geometry]
  lassign [dict get $geometry core] core_x1 core_y1 core_x2 core_y2
  set band_y [dict get $geometry band_y]
  set centre [dict get $geometry gap_centre]
  set south [list $core_x1 $core_y1 $core_x2 $band_y]
  set west  [list $core_x1 $band_y $centre $core_y2]
  set east  [list $centre $band_y $core_x2 $core_y2]

  set cells [movable_cells]
  foreach inst $cells {
    dict set membership $inst [region_of $inst $geometry]
  }
  foreach {pass blocked} [list 0 [list $south $east] 1 [list $south $west] -1 {}] {
    set blockages {}
    foreach bounds $blocked {
      lappend blockages [odb::dbBlockage_create $block {*}$bounds]
    }
    set count 0
    foreach inst $cells {
      if {[dict get $membership $inst] == $pass} {
        $inst setPlacementStatus PLACED
        incr count
      } else {
        $inst setPlacementStatus FIRM
      }
    }
    puts "Region pass $pass: $count cells"
    detailed_placement
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
