# ============================================================================
# unchain_eco_flop.tcl : deliberate test bug, a new flop left off its chain
# ============================================================================

set netlist $::env(SCAN_NETLIST)
set broken  $::env(SCAN_BROKEN)
set pdk     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_*_bm_bist.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design xpic_rls

set block [ord::get_db_block]

# Scan data pins reached from a net through buffers and delay cells
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc tie_driven {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# The first spare flop that the change clocked and stitched. The next flop
# on its chain takes its scan data from the spare's own scan input instead.
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  if {[tie_driven [[$inst findITerm CLK] getNet]]} continue
  set next [scan_loads [[$inst findITerm Q] getNet]]
  if {[llength $next] == 1} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "Unchain: no clocked spare flop with one scan successor in $netlist"
  exit 1
}
set next [lindex $next 0]
$next disconnect
$next connect [[$victim findITerm SCD] getNet]

write_verilog $broken
puts "Unchain: [$victim getName] taken off its chain in $broken"
