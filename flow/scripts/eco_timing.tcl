# ============================================================================
# eco_timing.tcl : slack of a routed stage on extracted parasitics
# ============================================================================

set database $::env(XPIC_ECO_DB)
set label    $::env(XPIC_ECO_LABEL)
set mode     [expr {[info exists ::env(XPIC_MODE)] ? $::env(XPIC_MODE) : "func"}]
set stem     $::env(RESULTS_DIR)/eco_$label

source $::env(XPIC_SCRIPTS)/parasitics.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $database

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The session writes no database, so the router's patches, which extraction
# drops, are lost only here.
plain_names
write_corner_spefs $stem

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays refer to the mean clock arrival, so the parasitics come
# first. The loads that the SDC sets are timed wrongly until the SPEF is read
# again.
read_corner_spefs $stem
set ::clock_tree_built 1
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls_$mode.sdc
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $stem
require_annotation

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set summary [open $::env(REPORTS_DIR)/eco_${label}_${mode}.txt w]
puts $summary [format "%-6s %-6s %-6s %9s %10s %9s" mode corner check worst total endpoints]
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    set worst 1e30
    foreach end [find_timing_paths -corner $corner -path_delay $side -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
    set ends [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    set line [format "%-6s %-6s %-6s %9.3f %10.3f %9d" $mode $corner $check $worst $total [llength $ends]]
    puts $summary $line
    puts "ECO timing $label: $line"
  }
}
close $summary

set report $::env(REPORTS_DIR)/eco_${label}_${mode}.rpt
file delete $report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Paths in $report"
