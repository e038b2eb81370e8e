# ============================================================================
# fix_config.mk : settings of the release 1.5 mend step
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Cells that sign-off reads over a limit on the fixed layout, as pairs of
# instance and master.
export XPIC_MEND_RESIZE  =
export XPIC_MEND_REROUTE =
