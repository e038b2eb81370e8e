# ============================================================================
# xpic_rls_shift.sdc : shift mode constraints, read from the flow's folder
# ============================================================================

source $::env(XPIC_CONSTRAINTS)/../../flow/constraints/xpic_rls_shift.sdc
