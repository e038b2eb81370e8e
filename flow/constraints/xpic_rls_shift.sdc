# ============================================================================
# xpic_rls_shift.sdc : scan shift mode clocks and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_apb  -period 40.0 [get_ports clk_apb]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode bypasses the reset synchronizers, so the tester holds every flop
# out of reset.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds every flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets and bounds (ns)
# ----------------------------------------------------------------------------
set smp_delay        10.0
set dec_delay        10.0
set tap_delay        10.0
set apb_delay        10.0
set scan_core_delay  10.0
set scan_apb_delay   10.0

set reset_core_bound 40.0
set reset_apb_bound  40.0
set crossing_bound   40.0
