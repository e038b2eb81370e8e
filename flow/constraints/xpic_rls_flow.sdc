# ============================================================================
# xpic_rls_flow.sdc : functional constraints for the flow stages
# ============================================================================

source $::env(XPIC_CONSTRAINTS)/xpic_rls_func.sdc

# The flow leaves scan_en and the scan inputs free, so shift paths get hold
# repair. The scan ports then need delays, which the functional mode does not
# give them.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set scan_core_delay 4.25
set scan_apb_delay  10.0

source $::env(XPIC_CONSTRAINTS)/xpic_rls.sdc

# scan_en is held by case analysis in both sign-off modes, so its path
# through the scan_out gates is never a real one. The flow leaves it out too.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# The kit's Liberty allows 2.5 ns of slew, which leaves long wires and wide
# fanouts unbuffered until timing repair. The flow buffers them at 1 ns.
set_max_transition 1.0 [current_design]
