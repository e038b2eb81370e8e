# ============================================================================
# spares.tcl : spare cell groups, placed and fixed at floorplan
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Cells in the order they are laid out, name and master. The flops lead, so
# that each of the group's four rows starts with a wide cell.
set contents {
  sdff0  sg13g2_sdfrbpq_1
  sdff1  sg13g2_sdfrbpq_1
  mux2_0 sg13g2_mux2_1
  mux2_1 sg13g2_mux2_1
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nand2_2 sg13g2_nand2_1
  nand2_3 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  nor2_2 sg13g2_nor2_1
  nor2_3 sg13g2_nor2_1
  inv_0  sg13g2_inv_1
  inv_1  sg13g2_inv_1
  xor2_0 sg13g2_xor2_1
  xor2_1 sg13g2_xor2_1
  a21oi_0 sg13g2_a21oi_1
  a21oi_1 sg13g2_a21oi_1
  o21ai_0 sg13g2_o21ai_1
  o21ai_1 sg13g2_o21ai_1
  buf_0  sg13g2_buf_4
  buf_1  sg13g2_buf_4
  delay_0 sg13g2_dlygate4sd3_1
  tielo  sg13g2_tielo
  tiehi  sg13g2_tiehi
}

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set group_rows  4

set total_width 0
foreach {name master_name} $contents {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr total_width [$master getWidth]
}
set row_limit [expr {(($total_width / $group_rows + 4 * $site_width) / $site_width) * $site_width}]
set group_width  [expr {$row_limit + 8 * $site_width}]
set group_height [expr {$group_rows * $row_height}]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# A coarse grid over the whole core, then groups at half its pitch over the
# dense zones where control changes land. Every rectangle is in um.
set core [$block getCoreArea]
set core_xmin [$core xMin]
set core_ymin [$core yMin]
set core_xmax [$core xMax]
set core_ymax [$core yMax]
set columns $::env(XPIC_SPARE_COLUMNS)
set rows    $::env(XPIC_SPARE_ROWS)
set pitch_x [expr {($core_xmax - $core_xmin) / double($columns)}]
set pitch_y [expr {($core_ymax - $core_ymin) / double($rows)}]

set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [list [expr {$core_xmin + ($column + 0.5) * $pitch_x}] \
                          [expr {$core_ymin + ($row + 0.5) * $pitch_y}]]
  }
}
set coarse [llength $centres]

foreach {x1 y1 x2 y2} $::env(XPIC_SPARE_DENSE_ZONES) {
  set x1 [to_dbu $x1]; set y1 [to_dbu $y1]; set x2 [to_dbu $x2]; set y2 [to_dbu $y2]
  set zone_columns [expr {max(1, round(($x2 - $x1) / ($pitch_x / 2.0)))}]
  set zone_rows    [expr {max(1, round(($y2 - $y1) / ($pitch_y / 2.0)))}]
  for {set row 0} {$row < $zone_rows} {incr row} {
    for {set column 0} {$column < $zone_columns} {incr column} {
      lappend centres [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / double($zone_columns)}] \
                            [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / double($zone_rows)}]]
    }
  }
}

if {[llength $centres] != $::env(XPIC_SPARE_GROUPS)} {
  error "spares: [llength $centres] groups planned ($coarse on the grid), $::env(XPIC_SPARE_GROUPS) wanted"
}

# Macro halos, the southwest corner and the keep-outs below are closed. The
# keep-outs hold the clock entry and the trunk's way out of the corner.
set closed {}
set macro_clearance [to_dbu $::env(XPIC_SPARE_MACRO_CLEARANCE)]
foreach blockage [$block getBlockages] {
  set box    [$blockage getBBox]
  set margin [expr {[$blockage isSoft] ? 0 : $macro_clearance}]
  lappend closed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach {x1 y1 x2 y2} $::env(XPIC_SPARE_KEEPOUTS) {
  lappend closed [list [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
}
set clearance [to_dbu 4]

proc overlaps {box others clearance} {
  lassign $box x1 y1 x2 y2
  foreach other $others {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 + $clearance && $a1 < $x2 + $clearance && $y1 < $b2 + $clearance && $b1 < $y2 + $clearance} {
      return 1
    }
  }
  return 0
}

# Each group starts on a site and a row, at the free place nearest its
# centre, searched outwards one row and a few sites at a time
set places {}
set step_x [expr {10 * $site_width}]
foreach centre $centres {
  lassign $centre cx cy
  set best {}
  for {set dy 0} {$dy <= [to_dbu 250]} {incr dy $row_height} {
    foreach sy [list 1 -1] {
      for {set dx 0} {$dx <= [to_dbu 250]} {incr dx $step_x} {
        foreach sx [list 1 -1] {
          set x [expr {$cx - $group_width / 2 + $sx * $dx}]
          set y [expr {$cy - $group_height / 2 + $sy * $dy}]
          set x [expr {$core_xmin + round(($x - $core_xmin) / double($site_width)) * $site_width}]
          set y [expr {$core_ymin + round(($y - $core_ymin) / double($row_height)) * $row_height}]
          set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
          if {$x < $core_xmin || $y < $core_ymin || [lindex $box 2] > $core_xmax || [lindex $box 3] > $core_ymax} continue
          if {[overlaps $box $closed $clearance] || [overlaps $box $places [to_dbu 20]]} continue
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $box]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] <= $dy} break
  }
  if {$best eq ""} {
    error [format "spares: no free place within 250 um of (%.1f, %.1f)" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  lappend places [lindex $best 1]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every input is tied to the group's tielo and every output is left open. The
# flops hold their reset state with clock and reset low. dont_touch is set
# after the power grid step (pdn_post.tcl), because global_connect skips
# dont_touch cells.
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [lindex [$row getOrigin] 1] [$row getOrient]
}

set group 0
foreach box $places {
  lassign $box gx gy
  set label [format "spare_%02d" $group]
  set low_net [odb::dbNet_create $block "${label}_low"]
  $low_net setSigType SIGNAL
  set x $gx
  set row 0
  foreach {name master_name} $contents {
    set master [$db findMaster $master_name]
    if {$x + [$master getWidth] > $gx + $row_limit && $x > $gx} {
      incr row
      set x $gx
    }
    set y [expr {$gy + $row * $row_height}]
    if {![dict exists $rows_by_y $y]} {
      error "spares: no row at y [expr {$y / double($dbu)}] um for $label"
    }
    set inst [odb::dbInst_create $block $master "${label}_$name"]
    $inst setOrient [dict get $rows_by_y $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }
    if {$master_name eq "sg13g2_tielo"} {
      [$inst findITerm L_LO] connect $low_net
    }
    incr x [$master getWidth]
  }
  incr group
}

puts [format "Spares: %d groups (%d on a %d x %d grid of %.1f x %.1f um), %.1f um2 each" \
  $group $coarse $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  [expr {$total_width * double($row_height) / $dbu / $dbu}]]
foreach box $places {
  puts [format "  spare group at %.1f %.1f" [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
}
