# ============================================================================
# xpic_rls_func.sdc : functional constraints, read from the flow's folder
# ============================================================================

source $::env(XPIC_CONSTRAINTS)/../../flow/constraints/xpic_rls_func.sdc
