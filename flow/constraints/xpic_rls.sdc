# ============================================================================
# xpic_rls.sdc : environment, port delays and exceptions of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival clk_apb]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs    [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs   [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set tap_outputs   [get_ports {tap_valid tap_last tap_data[*]}]

# Samples and decisions
set_input_delay  {*}$core_outside -max $smp_delay [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core_outside -min 0.0        [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core_outside -max $dec_delay [get_ports {dec_valid dec_tag[*] dec_data[*]}]
set_input_delay  {*}$core_outside -min 0.0        [get_ports {dec_valid dec_tag[*] dec_data[*]}]

# Tap-load
set_input_delay  {*}$core_outside -max $tap_delay [get_ports tap_ready]
set_input_delay  {*}$core_outside -min 0.0        [get_ports tap_ready]
set_output_delay {*}$core_outside -max $tap_delay $tap_outputs
set_output_delay {*}$core_outside -min 0.0        $tap_outputs

# APB
set_input_delay  {*}$apb_outside  -max $apb_delay $apb_inputs
set_input_delay  {*}$apb_outside  -min 0.0        $apb_inputs
set_output_delay {*}$apb_outside  -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside  -min 0.0        $apb_outputs

# Scan ports, in the modes that give them a budget
if {[info exists scan_core_delay]} {
  set_input_delay  {*}$core_outside -max $scan_core_delay $core_scan_in
  set_input_delay  {*}$core_outside -min 0.0              $core_scan_in
  set_output_delay {*}$core_outside -max $scan_core_delay $core_scan_out
  set_output_delay {*}$core_outside -min 0.0              $core_scan_out
  set_input_delay  {*}$apb_outside  -max $scan_apb_delay  [get_ports {scan_in[7]}]
  set_input_delay  {*}$apb_outside  -min 0.0              [get_ports {scan_in[7]}]
  set_output_delay {*}$apb_outside  -max $scan_apb_delay  [get_ports {scan_out[7]}]
  set_output_delay {*}$apb_outside  -min 0.0              [get_ports {scan_out[7]}]

  set_input_delay  {*}$core_outside -max $scan_core_delay [get_ports {scan_mode scan_en}]
  set_input_delay  {*}$core_outside -min 0.0              [get_ports {scan_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# A zero delay against its own clock makes each reset a known start point.
# The bound that the reset must meet is the set_max_delay below it.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_apb  [get_ports rst_apb_n]

# rst_core_n is asserted asynchronously and must reach its synchronizer, or
# every core flop in test mode, within one core period.
set_max_delay $reset_core_bound -ignore_clock_latency -from [get_ports rst_core_n]
# The release of rst_core_n is synchronized inside the block, so the port
# itself has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# rst_apb_n is asserted asynchronously and must reach its synchronizer, or
# every APB flop in test mode, within one APB period.
set_max_delay $reset_apb_bound -ignore_clock_latency -from [get_ports rst_apb_n]
# The release of rst_apb_n is synchronized inside the block, so the port
# itself has no hold check.
set_false_path -hold -from [get_ports rst_apb_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------
# Core to APB crossings are synchronized or held stable behind a handshake,
# so each is bounded to the smaller period of the mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# APB to core crossings are synchronized or held stable behind a handshake,
# so each is bounded to the smaller period of the mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
