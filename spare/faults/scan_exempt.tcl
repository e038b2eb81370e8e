# ============================================================================
# scan_exempt.tcl : deliberate test bug, a flop off the chains unexempted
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

switch $fault {
  unchained {
    # The next flop of chain 3 takes its scan data from the first flop's own
    # scan input, so the first flop, a functional one, is on no chain.
    set loads [scan_loads [[$block findBTerm "scan_in\[3\]"] getNet]]
    if {[llength $loads] != 1} {
      puts "Scan exempt: [llength $loads] scan data pins behind scan_in\[3\], 1 expected"
      exit 1
    }
    set victim [[lindex $loads 0] getInst]
    set next   [scan_loads [[$victim findITerm Q] getNet]]
    if {[llength $next] != 1} {
      puts "Scan exempt: [llength $next] scan data pins behind [$victim getName], 1 expected"
      exit 1
    }
    set next [lindex $next 0]
    $next disconnect
    $next connect [[$victim findITerm SCD] getNet]
  }
  spare_clocked {
    # A spare flop clocked by clk_core is no longer held by its group's tie.
    set victim [$block findInst spare_00_sdff0]
    if {$victim eq "NULL"} {
      puts "Scan exempt: no spare_00_sdff0 in $netlist"
      exit 1
    }
    [$victim findITerm CLK] disconnect
    [$victim findITerm CLK] connect [[$block findBTerm clk_core] getNet]
  }
  default {
    puts "Scan exempt: unknown fault '$fault'"
    exit 1
  }
}

write_verilog $broken
puts "Scan exempt: $fault, [$victim getName] in $broken"
