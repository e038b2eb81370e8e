# ============================================================================
# check_spares.tcl : complete spare cell groups in a database
# ============================================================================

set odb      $::env(SPARE_CHECK_ODB)
set expected [expr {[info exists ::env(SPARE_CHECK_GROUPS)] ? $::env(SPARE_CHECK_GROUPS) : 48}]
set reach_um [expr {[info exists ::env(SPARE_CHECK_REACH_UM)] ? $::env(SPARE_CHECK_REACH_UM) : 200}]
# After a change in metal, a spare that drives a load counts as used, and its
# group stays complete. Off, every spare must still be tied and open.
set allow_used [expr {[info exists ::env(SPARE_CHECK_ALLOW_USED)] && $::env(SPARE_CHECK_ALLOW_USED) eq "1"}]

# Cells of one group, by the name that follows spare_NN_, with their masters
set contents {
  sdff0   sg13g2_sdfrbpq_1
  sdff1   sg13g2_sdfrbpq_1
  mux2_0  sg13g2_mux2_1
  mux2_1  sg13g2_mux2_1
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nand2_2 sg13g2_nand2_1
  nand2_3 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  nor2_2  sg13g2_nor2_1
  nor2_3  sg13g2_nor2_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  xor2_0  sg13g2_xor2_1
  xor2_1  sg13g2_xor2_1
  a21oi_0 sg13g2_a21oi_1
  a21oi_1 sg13g2_a21oi_1
  o21ai_0 sg13g2_o21ai_1
  o21ai_1 sg13g2_o21ai_1
  buf_0   sg13g2_buf_4
  buf_1   sg13g2_buf_4
  delay_0 sg13g2_dlygate4sd3_1
  tielo   sg13g2_tielo
  tiehi   sg13g2_tiehi
}
set flop_master sg13g2_sdfrbpq_1

puts "Spare group check of $odb"
if {![file exists $odb]} {
  puts "FAIL  no database $odb"
  puts "SPARE CHECK FAIL"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $odb
set block [[$db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spare cells by group
# ----------------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> group cell]} {
    dict set groups $group $cell $inst
  }
}

proc others_on {net iterm} {
  if {$net eq "NULL"} { return 0 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc driven {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc tied {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# One line a fault, the first few printed
set faults {}
proc fault {text} {
  lappend ::faults $text
}

set complete  0
set statuses  [dict create]
set untouched 0
set centres   {}
set used      [dict create]
set used_kind [dict create]
set used_open 0
set idle      0
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells    [dict get $groups $group]
  set missing  0
  set wrong    0
  set low_net  "NULL"
  set low_inst [expr {[dict exists $cells tielo] ? [dict get $cells tielo] : ""}]
  if {$low_inst ne "" && [[$low_inst getMaster] getName] eq "sg13g2_tielo"} {
    set low_net [[$low_inst findITerm L_LO] getNet]
  }
  if {$low_net eq "NULL"} {
    fault "$group: no tielo driving the group"
    incr wrong
  }

  foreach {cell master_name} $contents {
    if {![dict exists $cells $cell]} {
      fault "$group: ${group}_$cell is missing"
      incr missing
      continue
    }
    set inst [dict get $cells $cell]
    set master [[$inst getMaster] getName]
    if {$master ne $master_name} {
      fault "$group: ${group}_$cell is $master, not $master_name"
      incr wrong
      continue
    }
    dict incr statuses [$inst getPlacementStatus]
    set wiring   {}
    set floating {}
    set driving  0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$low_net eq "NULL" || $net ne $low_net} {
          lappend wiring "$group: input ${group}_$cell/$pin is not on the group's tielo"
        }
        if {![driven $net]} { lappend floating $pin }
      } elseif {[$iterm isOutputSignal] && $cell ne "tielo"} {
        if {[others_on $net $iterm] > 0} {
          lappend wiring "$group: output ${group}_$cell/$pin drives [$net getName]"
          incr driving
        }
      }
    }

    # Used spare: every input driven, and a flop clocked
    if {$allow_used && $driving} {
      dict lappend used $group $cell
      dict incr used_kind [string map {sg13g2_ ""} $master]
      if {$master ne $flop_master && ![$inst isDoNotTouch]} { incr used_open }
      foreach pin $floating {
        fault "$group: input ${group}_$cell/$pin of a used spare has no driver"
        incr wrong
      }
      if {$master eq $flop_master && [tied [[$inst findITerm CLK] getNet]]} {
        fault "$group: used flop ${group}_$cell has its clock on a tie cell"
        incr wrong
      }
      continue
    }

    if {$master ne $flop_master && ![$inst isDoNotTouch]} {
      fault "$group: ${group}_$cell is not dont_touch"
      incr untouched
    }
    foreach text $wiring {
      fault $text
      incr wrong
    }
  }

  # Cells that the group should not hold
  foreach cell [dict keys $cells] {
    if {[lsearch -exact [dict keys [dict create {*}$contents]] $cell] < 0} {
      fault "$group: ${group}_$cell is not a cell of a spare group"
      incr wrong
    }
  }

  # Group centre from its cells' boxes
  set xs {}
  set ys {}
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x1 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  lappend centres [list [expr {([tcl::mathfunc::max {*}$xs] + $x1) / 2.0}] \
                        [expr {([tcl::mathfunc::max {*}$ys] + $y1) / 2.0}]]

  set whole [expr {$missing == 0 && $wrong == 0}]
  if {$whole} { incr complete }
  if {$whole && ![dict exists $used $group]} { incr idle }
  set kinds [lsort -unique [lmap inst [dict values $cells] {$inst getPlacementStatus}]]
  set taken [expr {[dict exists $used $group] ? ", [llength [dict get $used $group]] used" : ""}]
  puts [format "  %s  %-10s %2d cells at %.1f %.1f um, %s%s" $group [expr {$whole ? "complete" : "incomplete"}] \
    [dict size $cells] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [join $kinds ,] $taken]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Distance from each placed logic cell's centre to the nearest group centre
set farthest 0.0
set far_name ""
set beyond   0
set counted  0
set unplaced 0
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} continue
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set nearest [expr {$nearest / $dbu}]
    incr counted
    if {$nearest > $reach_um} { incr beyond }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_name [$inst getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text [lrange $faults 0 9] {
  puts "      $text"
}
if {[llength $faults] > 10} {
  puts "      and [expr {[llength $faults] - 10}] more"
}

set count_ok [expr {$complete == $expected && [dict size $groups] == $expected}]
set fixed    0
set loose    0
dict for {status count} $statuses {
  if {$status in {FIRM LOCKED}} { incr fixed $count } else { incr loose $count }
}
set fixed_ok [expr {$loose == 0 && $fixed > 0}]
set touch_ok [expr {$untouched == 0}]

puts [format "%s  groups       %d complete of %d found, %d expected (%d cells each)" \
  [expr {$count_ok ? "PASS" : "FAIL"}] $complete [dict size $groups] $expected [expr {[llength $contents] / 2}]]
puts [format "%s  placement    %d spare cells fixed, %d not (%s)" \
  [expr {$fixed_ok ? "PASS" : "FAIL"}] $fixed $loose [join [lmap {status count} $statuses {string cat $status " " $count}] ", "]]
puts [format "%s  dont_touch   %d cells without it among the spares that are not flops" \
  [expr {$touch_ok ? "PASS" : "FAIL"}] $untouched]
if {$allow_used} {
  set count 0
  dict for {kind number} $used_kind { incr count $number }
  puts [format "INFO  used         %d spares in %d groups (%s), %d of them without dont_touch" \
    $count [dict size $used] [join [lmap {kind number} [lsort -stride 2 $used_kind] {string cat $kind " " $number}] ", "] \
    $used_open]
  puts [format "INFO  unused       %d complete groups with no spare used" $idle]
}
if {$counted} {
  puts [format "INFO  reach        %d placed logic cells, farthest %.1f um from a group centre (%s), %d beyond %.0f um" \
    $counted $farthest $far_name $beyond $reach_um]
} else {
  puts "INFO  reach        not measured, none of $unplaced logic cells is placed"
}

if {!$count_ok || !$fixed_ok || !$touch_ok} {
  puts "SPARE CHECK FAIL"
  exit 1
}
puts "SPARE CHECK PASS"
