# ============================================================================
# route_held.tcl : changed nets routed around every held wire
# ============================================================================

# The session starts from the DEF, since held nets made special in a session
# read from the database stop the router.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(XPIC_FREEZE_PATCHED).def
set block [ord::get_db_block]

# Nets to route: the changed nets, and the held nets that earlier rounds
# released because they blocked a pin of a changed net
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

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Every other routed net becomes a special net whose shapes are its wires.
# The router keeps special wiring as it is. A box of type NONE would grow by
# half a width at both ends, so the boxes take another type and keep exactly
# the drawn extent.
set held 0
set boxes 0
set held_layer_nets {}
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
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
        odb::dbSBox_create $special $via $x $y COREWIRE
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $::env(XPIC_FREEZE_HELD_LAYERS)} {
            dict set held_layer_nets [$net getName] 1
          }
        }
      } else {
        odb::dbSBox_create $special [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] COREWIRE
        if {[[$s getTechLayer] getName] in $::env(XPIC_FREEZE_HELD_LAYERS)} {
          dict set held_layer_nets [$net getName] 1
        }
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Route: $held nets held with $boxes shapes, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The held layers are above the routing range, so no new shape lands there.
# Where a held net runs over a pin of a changed net, such as a spare's pin
# that was open in release 1.3, the router leaves a violation between the
# two. Such a held net without wires on the held layers is released for the
# next round, which starts again from the DEF.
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
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $held_layer_nets $name]} continue
    dict set blocking $name 1
  }
}
set status [open $::env(XPIC_FREEZE_ROUTE_STATUS) w]
if {$violations && [dict size $blocking]} {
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
