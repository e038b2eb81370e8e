# ============================================================================
# resize_open.tcl : routed design, parasitics and constraints for a resize
# ============================================================================

source $::env(XPIC_SCRIPTS)/parasitics.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XPIC_RESIZE_DB)
plain_names
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# As in the ECO, the SPEF files come from a session of their own, and the flow
# SDC leaves scan_en free, so the shift paths are timed with the functional
# ones.
set spefs $::env(RESULTS_DIR)/eco_before
read_corner_spefs $spefs
set ::clock_tree_built 1
source $::env(XPIC_CONSTRAINTS)/xpic_rls_flow.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $spefs
require_annotation

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

report_worst_slack -max
report_worst_slack -min
report_tns

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Cells and nets before the change
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins [lmap pin [$net getITerms] { $pin getName }]
  foreach port [$net getBTerms] { lappend pins [$port getName] }
  return [lsort $pins]
}

remove_fillers
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set original_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set original_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
