# ============================================================================
# scan_break.tcl : netlist copy with one broken scan connection
# ============================================================================

set netlist $::env(SCAN_NETLIST)
set broken  $::env(SCAN_BROKEN)
set fault   $::env(SCAN_FAULT)
set pdk     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_*_bm_bist.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design xpic_rls

set block [ord::get_db_block]

# First flop of chain 3, the one whose scan data comes from scan_in[3],
# through any string of buffers and delay cells (hold repair can put a
# delay cell before the port buffer)
set input_net [[$block findBTerm "scan_in\[3\]"] getNet]
set chain_nets [list $input_net]
for {set index 0} {$index < [llength $chain_nets] && $index < 16} {incr index} {
  foreach iterm [[lindex $chain_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      lappend chain_nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set victim ""
foreach net $chain_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set victim [$iterm getInst] }
  }
}
if {$victim eq ""} {
  puts "Scan break: no flop found behind scan_in\[3\]"
  exit 1
}

switch $fault {
  scan_enable {
    # Tied low, the flop captures its functional input during the shift
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
    set low [odb::dbNet_create $block scan_break_low]
    [$tie findITerm L_LO] connect $low
    [$victim findITerm SCE] disconnect
    [$victim findITerm SCE] connect $low
  }
  scan_data {
    [$victim findITerm SCD] disconnect
    [$victim findITerm SCD] connect [[$block findBTerm "scan_in\[4\]"] getNet]
  }
  default {
    puts "Scan break: unknown fault '$fault'"
    exit 1
  }
}

write_verilog $broken
puts "Scan break: $fault of [$victim getName] in $broken"
