# ============================================================================
# xpic_rls_func.sdc : functional mode clocks and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core period is 8.51 ns unless XPIC_CORE_PERIOD names another grade
set core_period 8.51
if {[info exists ::env(XPIC_CORE_PERIOD)]} {
  set core_period $::env(XPIC_CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period 20.0 [get_ports clk_apb]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode is off in functional operation, so every reset comes through its
# synchronizer.
set_case_analysis 0 [get_ports scan_mode]
# Shift is off in functional operation, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no scan input reaches a flop, so the scan inputs are held
# and carry no path.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Port budgets and bounds (ns)
# ----------------------------------------------------------------------------
set smp_delay        3.4
set dec_delay        4.25
set tap_delay        3.8
set apb_delay        8.0

set reset_core_bound $core_period
set reset_apb_bound  20.0
set crossing_bound   $core_period
