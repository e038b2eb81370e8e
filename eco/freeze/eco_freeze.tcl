# ============================================================================
# eco_freeze.tcl : FREEZE logic wired onto the release 1.3 spare cells
# ============================================================================

read_db $::env(XPIC_FREEZE_BASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(XPIC_FREEZE_PATCH)

# ----------------------------------------------------------------------------
# State before the patch
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
  foreach port [$net getBTerms] { lappend pins [$port getName] }
  return [lsort $pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set original_cells {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set original_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set original_pins [$net getName] [net_pins $net]
  }
}

# Nets with wires on the held layers, which the patch must leave alone
set held_layers $::env(XPIC_FREEZE_HELD_LAYERS)
set held_nets {}
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  set found 0
  while {!$found && [$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      if {[$s isVia]} {
        set via [$s getTechVia]
        if {$via eq "NULL"} {
          set via [$s getVia]
        }
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $held_layers} { set found 1 }
        }
      } elseif {[[$s getTechLayer] getName] in $held_layers} {
        set found 1
      }
      if {$found} break
    }
  }
  if {$found} {
    dict set held_nets [$net getName] 1
  }
}
puts "ECO: [dict size $held_nets] nets have wires on $held_layers"

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# The patch names cells and nets without the escapes that the database may
# hold (apb_rdata\[4\]_reg, or u_cdc\/clknet_0 under a kept module)
set plain_insts [dict create]
foreach inst [$block getInsts] {
  dict set plain_insts [string map {\\ {}} [$inst getName]] $inst
}
set plain_nets [dict create]
foreach net [$block getNets] {
  dict set plain_nets [string map {\\ {}} [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::plain_insts $name]} {
    error "ECO: no instance $name"
  }
  return [dict get $::plain_insts $name]
}

proc find_net {name} {
  if {[dict exists $::plain_nets $name]} {
    return [dict get $::plain_nets $name]
  }
  return NULL
}

proc patch_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::plain_nets $name $net
  }
  return $net
}

# Spares and their tielo nets are dont_touch, which bars a pin's disconnect,
# so the flags are lifted for the change and set again after it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set new_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $new_held
  $inst setDoNotTouch $held
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Version field
# ----------------------------------------------------------------------------
foreach move $freeze_moves {
  lassign $move name pin old new
  set inst [find_inst $name]
  set current [[$inst findITerm $pin] getNet]
  if {$current eq "NULL" || [string map {\\ {}} [$current getName]] ne $old} {
    error "ECO: $name/$pin is not on $old"
  }
  set target [find_net $new]
  if {$target eq "NULL"} {
    error "ECO: no net $new"
  }
  rewire $inst $pin $target
  puts "ECO version: $name/$pin from $old to $new"
}

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
# Every pin of a used spare leaves the group's tielo net and takes its net in
# the patch.
set used {}
foreach gate $freeze_gates {
  lassign $gate name master pins
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "ECO: $name is [[$inst getMaster] getName], $master expected"
  }
  if {![spare_free $inst]} {
    error "ECO: spare $name is already in use"
  }
  foreach pin $pins {
    lassign $pin pin_name net_name
    rewire $inst $pin_name [patch_net $net_name]
  }
  lappend used $name
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set new_flops {}
foreach entry $freeze_registers {
  set kind [lindex $entry 0]
  if {$kind eq "changed"} {
    lassign $entry kind name register data
    rewire [find_inst $name] D [patch_net $data]
    puts "ECO changed: $name D from $data"
    continue
  }
  lassign $entry kind name register data q reset sibling
  set inst [find_inst $name]
  if {![spare_free $inst]} {
    error "ECO: spare flop $name is already in use"
  }
  rewire $inst D [patch_net $data]
  rewire $inst Q [patch_net $q]
  lassign $reset reset_kind reset_source
  if {$reset_kind eq "tie"} {
    set tie [find_inst $reset_source]
    set tie_pin [$tie findITerm L_HI]
    if {[$tie_pin getNet] eq "NULL"} {
      rewire $tie L_HI [patch_net "${reset_source}_net"]
    }
    rewire $inst RESET_B [$tie_pin getNet]
    lappend used $reset_source
  } else {
    set net [find_net $reset_source]
    if {$net eq "NULL"} {
      error "ECO: no reset net $reset_source"
    }
    rewire $inst RESET_B $net
  }
  lappend new_flops [list $inst $register $sibling]
  lappend used $name
  puts "ECO new: $name as $register, D $data, Q $q, reset $reset_source"
}

# ----------------------------------------------------------------------------
# Clocks of the new flops
# ----------------------------------------------------------------------------
# A new flop takes the nearest leaf buffer of its register's clock root (the
# port or the same clock gate) whose net has room under the fanout limit of
# 8, no SRAM in between and no wire on a held layer. Where none lies within
# the tree builder's buffer distance, a spare buf_4 of the flop's group
# becomes its leaf, driven from the nearest such net of that root.
proc repeater {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc crosses_macro {x0 y0 x1 y1} {
  foreach box $::macros {
    if {[$box xMin] < max($x0, $x1) && [$box xMax] > min($x0, $x1)
        && [$box yMin] < max($y0, $y1) && [$box yMax] > min($y0, $y1)} {
      return 1
    }
  }
  return 0
}

# Clock nets driven by a buffer, by root, and whether only flops and gates
# (no buffer) load them
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![repeater [$driver getInst]]} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [repeater [$iterm getInst]]} {
      set leaf 0
    }
  }
  dict lappend clock_nets [clock_root $net] [list $net $leaf]
}

set fanout_limit 8
set reach [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]

# Nearest clock net of a root with room for one more load, leaves only or any
proc clock_net {root pin_x pin_y leaves_only} {
  set best ""
  foreach entry [dict get $::clock_nets $root] {
    lassign $entry net leaf
    if {$leaves_only && !$leaf} continue
    if {[dict exists $::held_nets [$net getName]]} continue
    if {[llength [$net getITerms]] - 1 >= $::fanout_limit} continue
    lassign [[[net_driver $net] getInst] getLocation] x y
    if {[crosses_macro $x $y $pin_x $pin_y]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaves_only && $distance > $::reach} continue
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return $best
}

set clock_log {}
foreach flop $new_flops {
  lassign $flop inst register sibling
  set root [clock_root [[[find_inst $sibling] findITerm CLK] getNet]]
  if {![dict exists $clock_nets $root]} {
    error "ECO: clock root $root of $register has no buffer"
  }
  lassign [$inst getLocation] pin_x pin_y
  set best [clock_net $root $pin_x $pin_y 1]
  if {$best ne ""} {
    lassign $best distance net
    rewire $inst CLK $net
    lappend clock_log [format "%s on %s, %.1f um from its buffer" $register [$net getName] [expr {$distance / double($dbu)}]]
    continue
  }
  set best [clock_net $root $pin_x $pin_y 0]
  if {$best eq ""} {
    error "ECO: no clock net of root $root has room for $register"
  }
  lassign $best distance net
  regexp {^(spare_\d+)_} [$inst getName] -> group
  set buffer ""
  foreach candidate [list ${group}_buf_0 ${group}_buf_1] {
    set spare [find_inst $candidate]
    if {[spare_free $spare] && [lsearch -exact $used $candidate] < 0} {
      set buffer $spare
      break
    }
  }
  if {$buffer eq ""} {
    error "ECO: no spare buffer left in $group for the clock of $register"
  }
  set branch [patch_net "[$buffer getName]_clock"]
  $branch setSigType CLOCK
  rewire $buffer A $net
  rewire $buffer X $branch
  rewire $inst CLK $branch
  lappend used [$buffer getName]
  dict lappend clock_nets $root [list $branch 1]
  lappend clock_log [format "%s on spare buffer %s, fed from %s %.1f um away" \
    $register [$buffer getName] [$net getName] [expr {$distance / double($dbu)}]]
}
foreach line $clock_log {
  puts "ECO clock: $line"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A new flop goes into the chain of the nearest scan flop of its clock root,
# just ahead of it: it takes that flop's scan input and scan enable, and
# feeds its scan input. Flops whose scan nets have held wires, or whose scan
# enable net has no room for one more load, are passed.
set scan_log {}
foreach flop $new_flops {
  lassign $flop inst register sibling
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] pin_x pin_y
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$other getName]] && [lsearch -exact $used [$other getName]] < 0} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    set scan_in [[$other findITerm SCD] getNet]
    set enable  [[$other findITerm SCE] getNet]
    if {$scan_in eq "NULL" || $enable eq "NULL"} continue
    if {[dict exists $held_nets [$scan_in getName]] || [dict exists $held_nets [$enable getName]]} continue
    if {[llength [$enable getITerms]] - 1 >= $fanout_limit} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop shares the clock root $root of $register"
  }
  set next [lindex $best 1]
  set scan_in [[$next findITerm SCD] getNet]
  rewire $inst SCE [[$next findITerm SCE] getNet]
  rewire $inst SCD $scan_in
  rewire $next SCD [[$inst findITerm Q] getNet]
  lappend scan_log "$register ([$inst getName]) ahead of [$next getName], scan input [$scan_in getName]"
}
foreach line $scan_log {
  puts "ECO scan: $line"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized, and every used spare has all
# its inputs off the tielo net.
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $original_cells $name]
      || [dict get $original_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    error "ECO: cell $name was added, moved or resized"
  }
}
if {$count != [dict size $original_cells]} {
  error "ECO: [expr {[dict size $original_cells] - $count}] cells removed"
}
foreach name $used {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      error "ECO: $name/[[$iterm getMTerm] getName] is still tied low"
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $original_pins $name] && [dict get $original_pins $name] eq [net_pins $net]} continue
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$count > $fanout_limit} {
    error "ECO: changed net $name drives $count loads, over the limit of $fanout_limit"
  }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Nets whose pins changed lose their wires and are routed again. A net left
# with a driver alone keeps no wire.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne [net_pins $net]} {
    if {[dict exists $held_nets $name]} {
      error "ECO: changed net $name has wires on $held_layers"
    }
    lappend changed $net
  }
}
set out [open $::env(XPIC_FREEZE_NETS) w]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $out [$net getName]
  }
}
close $out
puts "ECO nets: [llength $changed] changed, spares used: [llength $used]"
foreach name [lsort $used] {
  puts "ECO spare: $name [[[find_inst $name] getMaster] getName]"
}

write_db $::env(XPIC_FREEZE_PATCHED).odb

# The routing session reads the DEF, in which every other routed net is
# FIXED, so that the router checks the new wires against them and keeps them
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $net setWireType FIXED
  incr fixed
}
write_def $::env(XPIC_FREEZE_PATCHED).def
puts "ECO: $fixed routed nets written as FIXED for the routing session"
