# ============================================================================
# remove_spare.tcl : deliberate test bug, one spare cell removed
# ============================================================================

set odb   [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/xpic_rls_spare/final.odb"}]
set spare [expr {[info exists ::env(FAULT_SPARE)] ? $::env(FAULT_SPARE) : "spare_07_buf_1"}]

read_db $odb
set inst [[ord::get_db_block] findInst $spare]
if {$inst eq "NULL"} {
  puts "no instance $spare in $odb"
  exit 1
}
# dont_touch on the cell and on its group's tielo net stops the removal
set nets {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
foreach net [lsort -unique $nets] {
  $net setDoNotTouch 1
}

# Written beside the database and renamed over it, so that a linked copy of
# the build is never written through.
write_db $odb.new
file rename -force $odb.new $odb
puts "$spare removed from $odb"
