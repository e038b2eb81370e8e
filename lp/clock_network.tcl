# ============================================================================
# clock_network.tcl : clock tree cells and sinks by role and subtree
# ============================================================================

read_db $::env(NETWORK_ODB)
set block [ord::get_db_block]
set out [open $::env(NETWORK_OUT) w]
puts $out "instance\tcell\tclock\trole\tgated\tlevel\tsinks"

# walk NET: every load of a clock net, through buffers, inverters and gates
proc walk {out net clock gated level} {
  set sinks 0
  set drives_cells 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set is_gate [string match sg13g2_*lgcp* $master]
    if {!$is_gate && ([$iterm isClocked] || [string match RM_* $master])} {
      puts $out "[$inst getName]\t$master\t$clock\tsink\t$gated\t$level\t0"
      incr sinks
      continue
    }
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set output [$term getNet]
      }
    }
    if {$is_gate} {
      set below [walk $out $output $clock 1 [expr {$level + 1}]]
      puts $out "[$inst getName]\t$master\t$clock\tgate\t$gated\t$level\t$below"
      incr drives_cells
    } elseif {$output eq ""} {
      puts $out "[$inst getName]\t$master\t$clock\tload\t$gated\t$level\t0"
    } else {
      set below [walk $out $output $clock $gated [expr {$level + 1}]]
      set role [expr {[lindex $below 1] ? "upper" : "leaf"}]
      puts $out "[$inst getName]\t$master\t$clock\t$role\t$gated\t$level\t[lindex $below 0]"
      incr drives_cells
    }
  }
  return [list $sinks $drives_cells]
}

foreach port {clk_core clk_apb} {
  walk $out [[$block findBTerm $port] getNet] $port 0 1
}
close $out
puts "CLOCK NETWORK written to $::env(NETWORK_OUT)"
