# ============================================================================
# scan_replace.tcl : scan flops in place of plain flops
# ============================================================================

# scan_replace crashes on this kit once the power grid exists, so it runs
# ahead of it. The chains are stitched after global placement.
set flops_before [llength [all_registers -edge_triggered]]
scan_replace

# Every scan enable goes to the scan_en port, as the clock gates' test
# enables already do in the RTL.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

# Spare flops (XPIC_SPARE_PATTERN, none by default) keep their tied pins
set spare_pattern [expr {[info exists ::env(XPIC_SPARE_PATTERN)] ? $::env(XPIC_SPARE_PATTERN) : ""}]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  if {[string match *slgcp* [[$inst getMaster] getName]]} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} continue
  if {[$enable getNet] ne "NULL"} { $enable disconnect }
  $enable connect $scan_enable
  incr replaced
}
puts "Scan replace: $flops_before flops, $replaced scan flops on scan_en"
