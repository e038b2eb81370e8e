# ============================================================================
# scan_trace.tcl : scan chains traced from a netlist
# ============================================================================

set netlist $::env(SCAN_NETLIST)
set out_dir $::env(SCAN_OUT)
set pdk     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_*_bm_bist.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design xpic_rls

set block [ord::get_db_block]

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

# ============================================================================
# Net drivers
# ============================================================================

# The one driver of a net: "port NAME" or "pin INST PIN"
proc driver_of {net} {
  if {$net eq "NULL"} { return {none} }
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [list pin [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  if {[llength $drivers] != 1} { return {none} }
  return [lindex $drivers 0]
}

# Buffers and delay cells pass the bit on, inverters flip it.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} { return buffer }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} { return inverter }
  return ""
}

# Walks back from a net through repeaters. Returns the driver found there and
# the number of inverters passed.
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} { return [list $driver $inversions] }
    set inst [lindex $driver 1]
    set kind [repeater_kind $inst]
    if {$kind eq ""} { return [list $driver $inversions] }
    if {$kind eq "inverter"} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list {none} $inversions]
}

proc describe {driver} {
  switch [lindex $driver 0] {
    port    { return "port [lindex $driver 1]" }
    pin     { return "[[lindex $driver 1] getName]/[lindex $driver 2] ([[[lindex $driver 1] getMaster] getName])" }
    default { return "no single driver" }
  }
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

# The clock port behind a clock pin, through repeaters and clock gates. The
# answer is kept for each clock net, since an untimed netlist has thousands
# of pins on one net.
proc clock_port {inst} {
  global clock_of_net
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {![info exists clock_of_net($key)]} { set clock_of_net($key) [clock_port_of_net $net] }
  return $clock_of_net($key)
}

proc clock_port_of_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [trace_back $net] driver flips
    incr inversions $flips
    if {[lindex $driver 0] eq "port"} {
      if {$inversions % 2} { return "inverted [lindex $driver 1]" }
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "pin"} { return "" }
    set gate [lindex $driver 1]
    if {![string match *lgcp* [[$gate getMaster] getName]]} { return "" }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# ============================================================================
# Chains
# ============================================================================
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { fail "no scan_out port" }
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" || [$block findBTerm "scan_in\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
  fail "scan_in and scan_out differ in width"
}

set on_chain [dict create]
set lengths  {}
set inverted {}
set clocks   {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"

  # Output gate, an AND with scan_en
  lassign [trace_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] driver inversions
  set gate [lindex $driver 1]
  if {[lindex $driver 0] ne "pin" || ![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    fail "chain $chain: scan_out driven by [describe $driver], not an AND with scan_en"
  }
  set enable_net ""
  set data_net   ""
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    lassign [trace_back $net] source flips
    if {$source eq {port scan_en} && $flips == 0} { set enable_net $net } else { set data_net $net }
  }
  if {$enable_net eq "" || $data_net eq ""} {
    fail "chain $chain: output gate [$gate getName] is not gated by scan_en"
  }

  # Scan data pins, from scan_out back to scan_in
  set members {}
  set net $data_net
  while {1} {
    lassign [trace_back $net] driver flips
    incr inversions $flips
    if {$driver eq [list port $scan_in]} break
    set inst [lindex $driver 1]
    if {[lindex $driver 0] ne "pin" || ![is_scan_flop $inst] || [lindex $driver 2] ne "Q"} {
      fail "chain $chain: cannot trace past [describe $driver] after [llength $members] flops"
    }
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
    }
    dict set on_chain [$inst getName] $chain
    lappend members $inst
    set net [[$inst findITerm SCD] getNet]
  }
  if {[llength $members] == 0} { fail "chain $chain: $scan_in reaches scan_out with no flop" }
  set members [lreverse $members]

  # One clock for the whole chain
  set clock [clock_port [lindex $members 0]]
  foreach inst $members {
    set own [clock_port $inst]
    if {$own ne $clock} {
      fail "chain $chain: [$inst getName] is clocked from '$own', the chain's first flop from '$clock'"
    }
  }
  if {$clock ni {clk_core clk_apb}} { fail "chain $chain: clocked from '$clock'" }

  lappend lengths  [llength $members]
  lappend inverted [expr {$inversions % 2}]
  lappend clocks   $clock
  set chain_members($chain) $members
  puts [format "Scan trace: chain %d  %-8s  %4d flops  %s" $chain $clock [llength $members] \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
}

# Every flop on a chain. A spare flop named by SCAN_EXEMPT may stay off
# the chains while its clock and reset pins are held by a tie cell of its own
# group (spare_07_sdff0 by spare_07_tielo, for example).
set exempt_pattern [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : ""}]

proc tied_in_group {inst} {
  set name  [$inst getName]
  set group [string range $name 0 [string last _ $name]]
  foreach pin {CLK RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return 0 }
    set driver [driver_of [$iterm getNet]]
    if {[lindex $driver 0] ne "pin"} { return 0 }
    set tie [lindex $driver 1]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} { return 0 }
    if {[string first $group [$tie getName]] != 0} { return 0 }
  }
  return 1
}

set off_chain {}
set exempt    {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  if {[dict exists $on_chain [$inst getName]]} continue
  if {$exempt_pattern ne "" && [string match $exempt_pattern [$inst getName]] && [tied_in_group $inst]} {
    lappend exempt [$inst getName]
  } else {
    lappend off_chain [$inst getName]
  }
}
if {$exempt_pattern ne ""} {
  puts "Scan trace: [llength $exempt] flops matching $exempt_pattern off the chains, clock and reset tied in their group"
}
if {[llength $off_chain]} {
  fail "[llength $off_chain] flops on no chain, first [lindex $off_chain 0]"
}

# ============================================================================
# Bench parameters and chain lists
# ============================================================================
set svh [open $out_dir/scan_chains.svh w]
puts $svh "// Generated by tb/scan/scan_trace.tcl from [file tail $netlist]"
puts $svh [format "localparam int          CHAINS         = %d;" $chain_count]
set packed {}
foreach length [lreverse $lengths] { lappend packed "16'd$length" }
puts $svh [format "localparam logic \[%d:0\] CHAIN_LENGTHS  = {%s};" [expr {16 * $chain_count - 1}] [join $packed ", "]]
set bits ""
foreach flag [lreverse $inverted] { append bits $flag }
puts $svh [format "localparam logic \[%d:0\]  CHAIN_INVERTED = %d'b%s;" [expr {$chain_count - 1}] $chain_count $bits]
set bits ""
foreach clock [lreverse $clocks] { append bits [expr {$clock eq "clk_apb"}] }
puts $svh [format "localparam logic \[%d:0\]  CHAIN_ON_APB   = %d'b%s;" [expr {$chain_count - 1}] $chain_count $bits]
puts $svh [format "localparam int          LONGEST_CHAIN  = %d;" [tcl::mathfunc::max {*}$lengths]]
close $svh

set list [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst $chain_members($chain) { puts $list "$chain [$inst getName]" }
}
close $list

puts "Scan trace: [dict size $on_chain] flops on $chain_count chains"
