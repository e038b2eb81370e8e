# ============================================================================
# clock_tree.tcl : clock entry, gates and tree settings before CTS
# ============================================================================

# ORFS sources this file inside a procedure, so what it shares with the
# tree step is global.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
# Placement repair buffers the long clock port nets as signals. Those buffers
# are taken out, so that each tree begins at its port in the southwest
# corner, beside the modem's clock generator.
foreach port {clk_core clk_apb} {
  set port_buffers {}
  foreach load [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$load getInst]
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      lappend port_buffers [$inst getName]
    }
  }
  puts "Clock port $port: [llength $port_buffers] placement buffers removed"
  # An empty list would strip every buffer of the block.
  if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The placer puts a clock gate near its enable logic, while the tree builder
# roots the gated subtree at the gate. Each gate moves to the centre of its
# registers, so that its single-strength output drives a short wire.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink getInst] eq $inst} continue
    set location [[$sink getInst] getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr gate_count
  }
}
puts "Clock gates moved to their registers: $gate_count"

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------
# Clock nets that drive buffers are routed on Metal3 to TopMetal1
# (fastroute.tcl), so the tree builder times its wires as Metal5 and not as
# the platform's mixed clock wire.
set_wire_rc -clock -layer Metal5

# One tree from each port over all of its sinks, through the clock gates,
# with the gated and free branches balanced by delay buffers. Leaves of at
# most 8 sinks and buffers every CTS_BUF_DISTANCE keep every driver within
# the kit's fanout limit of 8.
set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
  -balance_levels \
  -apply_ndr                    none \
  -repair_clock_nets]

# Buffer choice. Unset, the tree builder infers its buffers and takes
# sg13g2_buf_16 at every level, as in release 1.0.
foreach {variable option} {
  XPIC_CTS_BUF_LIST  -buf_list
  XPIC_CTS_ROOT_BUF  -root_buf
  XPIC_CTS_TREE_BUF  -tree_buf
  XPIC_CTS_SINK_BUF  -sink_clustering_buffer
} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend ::env(CTS_ARGS) $option $::env($variable)
  }
}

# Balancing load cells, left out when XPIC_CTS_DUMMY_LOADS is 0
if {[info exists ::env(XPIC_CTS_DUMMY_LOADS)] && $::env(XPIC_CTS_DUMMY_LOADS) eq "0"} {
  lappend ::env(CTS_ARGS) -dont_use_dummy_load
}
