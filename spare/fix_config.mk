# ============================================================================
# fix_config.mk : settings of the release 1.3 mend step
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Sign-off of run sa read 0.6245 ns of slew at u_history/u_ram0's A_DIN[8]
# at slow, against the SRAM's 0.5952 ns, on a net that a buf_1 drives about
# 300 um. Its extraction also left 12 pins of spare_01_low outside the
# parasitic network of their net, which the router had joined through a pin
# shape, so that net is routed again.
export XPIC_MEND_RESIZE  = u_history/place28974 sg13g2_buf_4
export XPIC_MEND_REROUTE = spare_01_low
