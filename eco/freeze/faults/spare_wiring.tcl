# ============================================================================
# spare_wiring.tcl : deliberate test bug, spare wiring broken after the change
# ============================================================================

set odb   [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/xpic_rls_freeze/final.odb"}]
set fault $::env(FAULT_KIND)

read_db $odb
set block [ord::get_db_block]

proc tie_driven {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# dont_touch on a cell or a net stops every edit, so it is lifted around one
proc edit {inst script} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  set name [$inst getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch $kept }
  foreach net [lsort -unique $nets] {
    $net setDoNotTouch 1
  }
}

switch $fault {
  half_wired {
    # One input of an unused gate moved from the group's tielo to its tiehi,
    # with the gate's output still open
    set victim ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {[regexp {^(spare_[0-9]+)_nand2_3$} [$inst getName] -> group]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
          set victim $inst
          break
        }
      }
    }
    if {$victim eq ""} {
      puts "Spare wiring: no unused nand2_3 in $odb"
      exit 1
    }
    set high [$block findInst ${group}_tiehi]
    set net  [[$high findITerm L_HI] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${group}_high]
      edit $high { [$high findITerm L_HI] connect $net }
    }
    edit $victim {
      [$victim findITerm A] disconnect
      [$victim findITerm A] connect $net
    }
    puts "Spare wiring: [$victim getName]/A on [$net getName]"
  }
  removed {
    # The spare buffer of the first group that the change left alone
    set used {}
    foreach inst [$block getInsts] {
      if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *_tielo [$inst getName]] &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend used $group
        }
      }
    }
    set victim ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {[regexp {^(spare_[0-9]+)_buf_1$} [$inst getName] -> group] && $group ni $used} {
        set victim $inst
        break
      }
    }
    if {$victim eq ""} {
      puts "Spare wiring: no group without a used spare in $odb"
      exit 1
    }
    set name [$victim getName]
    edit $victim { odb::dbInst_destroy $victim }
    puts "Spare wiring: $name removed"
  }
  unclocked {
    # Every spare flop that the change clocked loses its clock.
    set count 0
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
      set clock [$inst findITerm CLK]
      if {[$clock getNet] eq "NULL" || [tie_driven [$clock getNet]]} continue
      edit $inst { $clock disconnect }
      incr count
    }
    if {$count == 0} {
      puts "Spare wiring: no clocked spare flop in $odb"
      exit 1
    }
    puts "Spare wiring: $count spare flops unclocked"
  }
  default {
    puts "Spare wiring: unknown fault '$fault'"
    exit 1
  }
}

# Written beside the database and renamed over it, so that a linked copy of
# the build is never written through.
write_db $odb.new
file rename -force $odb.new $odb
