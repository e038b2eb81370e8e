# ============================================================================
# fix_config.mk : settings of the release 1.5 mend step
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Sign-off of run gb read 0.753 and 0.627 ns of slew at u_history/u_ram0's
# A_DIN[20] and A_DIN[15] at slow, against the SRAM's 0.5952 ns, on nets that
# a buf_1 drives about 330 um to the pin. A buf_4 reads 0.220 and 0.189 ns,
# and the pins keep 0.191 and 0.182 ns of hold at every corner.
export XPIC_MEND_RESIZE  = u_history/place33117 sg13g2_buf_4 u_history/place33122 sg13g2_buf_4
export XPIC_MEND_REROUTE =
