# ============================================================================
# report_timing.tcl : placed timing of one mode at one corner
# ============================================================================

set mode   [expr {[info exists ::env(XPIC_MODE)]   ? $::env(XPIC_MODE)   : "func"}]
set corner [expr {[info exists ::env(XPIC_CORNER)] ? $::env(XPIC_CORNER) : "slow"}]
set stage  [expr {[info exists ::env(XPIC_STAGE)]  ? $::env(XPIC_STAGE)  : "3_place"}]
set report $::env(REPORTS_DIR)/xpic_${stage}_${mode}_${corner}.rpt

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db  $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls_$mode.sdc
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Timing of $stage, mode $mode, corner $corner"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# One line a path for the worst setup endpoints
set summary [open $::env(REPORTS_DIR)/xpic_${stage}_${mode}_${corner}_paths.txt w]
puts $summary [format "%-9s %-60s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [format "%-9.3f %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
puts "Paths in $report"
