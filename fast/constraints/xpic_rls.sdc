# ============================================================================
# xpic_rls.sdc : constraints of every mode, read from the flow's folder
# ============================================================================

source $::env(XPIC_CONSTRAINTS)/../../flow/constraints/xpic_rls.sdc
