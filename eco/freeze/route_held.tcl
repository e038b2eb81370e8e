# ============================================================================
# route_held.tcl : changed nets routed around every held wire
# ============================================================================

# The session starts from the DEF, since held nets made special in a session
# read from the database stop the router. Every routed net but the changed
# ones is FIXED there.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(XPIC_FREEZE_PATCHED).def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets to route: the changed nets, and the held nets that earlier rounds
# released because they blocked a changed net
set changed {}
foreach name [split [string trim [read [open $::env(XPIC_FREEZE_NETS)]]] \n] {
  dict set changed $name 1
}
set released {}
foreach name [split [string trim [read [open $::env(XPIC_FREEZE_RELEASED)]]] \n] {
  if {$name ne ""} {
    dict set changed $name 1
    lappend released $name
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
}

set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]

# ----------------------------------------------------------------------------
# Windows of the nets to route
# ----------------------------------------------------------------------------
# Each net to route gets the box of its pins, widened by the margin. A new
# wire must stay inside its own window.
set margin [expr {round($::env(XPIC_FREEZE_WINDOW_MARGIN) * $dbu)}]
set windows {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set windows $name [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                               [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc in_a_window {box} {
  lassign $box a0 b0 a1 b1
  foreach window [dict values $::windows] {
    lassign $window x0 y0 x1 y1
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      return 1
    }
  }
  return 0
}

proc wire_box {wire} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  $::itr begin $wire
  while {[$::itr getNextPath $::path]} {
    while {[$::itr getNextShape $::shape]} {
      set s [$::shape cget -shape]
      set x0 [expr {min($x0, [$s xMin])}]
      set y0 [expr {min($y0, [$s yMin])}]
      set x1 [expr {max($x1, [$s xMax])}]
      set y1 [expr {max($y1, [$s yMax])}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# A held net that reaches into a window stays a FIXED net, which the router
# checks every rule against and does not change. Every other held net becomes
# a special net whose shapes are its wires, far enough from the new wires
# that no rule joins them. A box of type NONE would grow by half a width at
# both ends, so the boxes take another type and keep their drawn extent.
set fixed {}
set held 0
set boxes 0
set held_layer_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set near [in_a_window [wire_box $wire]]
  if {!$near} {
    set special [odb::dbSWire_create $net ROUTED]
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      if {[$s isVia]} {
        lassign [$s getViaXY] x y
        set via [$s getTechVia]
        if {$via eq "NULL"} {
          set via [$s getVia]
        }
        if {!$near} {
          odb::dbSBox_create $special $via $x $y COREWIRE
        }
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $::env(XPIC_FREEZE_HELD_LAYERS)} {
            dict set held_layer_nets $name 1
          }
        }
      } else {
        if {!$near} {
          odb::dbSBox_create $special [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] COREWIRE
        }
        if {[[$s getTechLayer] getName] in $::env(XPIC_FREEZE_HELD_LAYERS)} {
          dict set held_layer_nets $name 1
        }
      }
      incr boxes
    }
  }
  if {$near} {
    dict set fixed $name [wire_data $wire]
  } else {
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
}
puts "Route: [dict size $fixed] held nets fixed near the change, $held made special, $boxes shapes,\
  [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The held layers are above the routing range, so no new shape lands there.
# Where a held net runs over a pin of a changed net, such as a spare's pin
# that was open in release 1.3, the router leaves a violation between the
# two. Such a held net without wires on the held layers is released for the
# next round, which starts again from the DEF, as is a fixed net that the
# router changed.
set layers $::env(XPIC_FREEZE_ROUTE_LAYERS)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -verbose

set report $::env(REPORTS_DIR)/freeze_route_drc_$::env(XPIC_FREEZE_ROUND).rpt
detailed_route -output_drc $report -droute_end_iter $::env(XPIC_FREEZE_ROUTE_ITERATIONS) -verbose 1
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all {violation type} $text]
puts "Route: round $::env(XPIC_FREEZE_ROUND), $violations violations, [llength $released] held nets released before"

set blocking {}
foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $text] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $held_layer_nets $name]} continue
    dict set blocking $name 1
  }
}
dict for {name data} $fixed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_data $wire] ne $data} {
    if {[dict exists $held_layer_nets $name]} {
      error "Route: the router changed $name, which has wires on held layers"
    }
    dict set blocking $name 1
  }
}

set status [open $::env(XPIC_FREEZE_ROUTE_STATUS) w]
if {[dict size $blocking]} {
  set out [open $::env(XPIC_FREEZE_RELEASED) a]
  foreach name [dict keys $blocking] {
    puts $out $name
  }
  close $out
  puts $status again
  close $status
  puts "Route: [dict size $blocking] held nets to release: [dict keys $blocking]"
  exit
}
if {$violations} {
  puts $status failed
  close $status
  error "Route: $violations violations left and no held net to release, see $report"
}

# A new wire outside its window could meet a special net unchecked
dict for {name window} $windows {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  lassign [wire_box $wire] a0 b0 a1 b1
  lassign $window x0 y0 x1 y1
  if {$a0 < $x0 || $b0 < $y0 || $a1 > $x1 || $b1 > $y1} {
    puts $status failed
    close $status
    error "Route: the wire of $name leaves its window, so the margin must grow"
  }
}
puts $status done
close $status

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# Each wire is written as its decoder's steps. The decoder cannot return a
# patch rectangle in Tcl, so those are read from the wire's own data (opcode
# 14 with its four offsets), in the same order.
set out [open $::env(XPIC_FREEZE_WIRES) w]
dict for {name flag} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "Route: $name has no wire"
  }
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 { lappend steps [list rect {*}[lindex $rects 0]]; set rects [lrange $rects 1 end] }
      9 - 10 {}
      default { error "Route: wire step $op of $name is not handled" }
    }
  }
  puts $out [list $name $steps]
}
close $out
