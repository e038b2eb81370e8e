# ============================================================================
# cts_repair.tcl : gates, trunk rule and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates beside their subtree roots
# ----------------------------------------------------------------------------
# Legalization can leave a gate far from the buffer that it drives. The gate
# of cell 0's operands in run j drove 157 fF at a 0.99 ns slew that way.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  if {[llength $loads] != 2} continue
  foreach load $loads {
    if {[$load getInst] ne $inst} { set root [$load getInst] }
  }
  set gate_at [$inst getLocation]
  set root_at [$root getLocation]
  if {abs([lindex $gate_at 0] - [lindex $root_at 0]) + abs([lindex $gate_at 1] - [lindex $root_at 1]) > 20000} {
    $inst setLocation [lindex $root_at 0] [lindex $root_at 1]
    incr moved
  }
}
puts "Clock gates moved beside their subtree roots: $moved"

# ----------------------------------------------------------------------------
# Fanout of the subtree roots
# ----------------------------------------------------------------------------
# The tree builder roots each gated subtree in one buffer, which drove 16
# branches on the largest gates in a trial on run e's placement, against
# the kit's fanout limit of 8. Such a driver gets one buffer for each group
# of at most 8 loads, taken in order along the longer side of their spread.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8} continue

  set points {}
  foreach load $loads {
    set location [[$load getInst] getLocation]
    lappend points [list {*}$location $load]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + 7) / 8}]
  set size   [expr {([llength $points] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[$inst getName]_split_$group"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block "${name}_clock"]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set load [lindex $member 2]
      $load disconnect
      $load connect $branch
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  incr split_count
}
puts "Clock drivers split to a fanout of 8: $split_count"
global_connect

# ----------------------------------------------------------------------------
# Buffer sizes
# ----------------------------------------------------------------------------
# A script named by XPIC_CLOCK_RESIZE_TCL sizes the tree's buffers before the
# constraints are read again, so that the port delays follow the sized tree.
# Unset, the builder's buffers stay, as in release 1.0.
if {[info exists ::env(XPIC_CLOCK_RESIZE_TCL)] && $::env(XPIC_CLOCK_RESIZE_TCL) ne ""} {
  source $::env(XPIC_CLOCK_RESIZE_TCL)
}

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built. The stock flow's SDC_FILE is unset by
# now, so the constraints are found through XPIC_CONSTRAINTS.
set ::clock_tree_built 1
source $::env(XPIC_CONSTRAINTS)/xpic_rls_flow.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Double width and spacing on Metal5 and TopMetal1 for the clock nets that
# drive other clock buffers over more than 800 um, the trunk of each tree.
# With the rule on every such net over 300 um (98 nets of run u), global
# routing dropped it from 41 of them and ran 30 more iterations after each
# drop. On the two nets over 800 um it overflowed 74 times in all. The rule
# is set after repair, since repair_timing stops on a rule set by the tree
# builder (ODB-0445).
create_ndr -name clock_trunk \
  -width   {Metal1 0.16 Metal2 0.20 Metal3 0.20 Metal4 0.20 Metal5 0.40 TopMetal1 3.28} \
  -spacing {Metal1 0.18 Metal2 0.21 Metal3 0.21 Metal4 0.21 Metal5 0.42 TopMetal1 3.28}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set drives_buffers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set drives_buffers 1
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$drives_buffers} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 800000} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Clock nets on the trunk rule: $trunk_nets"
