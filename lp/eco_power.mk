# ============================================================================
# eco_power.mk : power estimate of the release 1.2 recovery step
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The estimate reads the power recovery step of lp/lp.mk (make
# lp-power-recovery): its input, its result and the SPEF files that it
# extracted before and after.
ECO_POWER_VARIANT      ?= lp_power
ECO_POWER_DB           ?= $(or $(LP_OUT),$(CURDIR)/build/xpic_rls_lp)/eco/final.odb
ECO_POWER_OUT          ?= $(or $(LP_OUT),$(CURDIR)/build/xpic_rls_lp)/power
ECO_POWER_CONFIG       ?= $(CURDIR)/lp/config.mk

# Activity of a sign-off run (its activity/activity.tcl)
ECO_POWER_ACTIVITY     ?=

ECO_POWER_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(ECO_POWER_VARIANT)
ECO_POWER_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(ECO_POWER_VARIANT)
ECO_POWER_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_POWER_CONFIG) \
                     WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_POWER_VARIANT) NUM_CORES=$(FLOW_CORES)

.PHONY: lp-eco-power-estimate

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------
# Typical power of the input and of the result under a recorded workload,
# each on the stage's own extraction. The figure of record stays sign-off's.
lp-eco-power-estimate:
	@test -n "$(ECO_POWER_ACTIVITY)" || { echo "lp-eco-power-estimate: ECO_POWER_ACTIVITY is not set"; exit 1; }
	$(ECO_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/lp/eco_power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate_before \
	  CORNERS=typ XPIC_POWER_DB=$(ECO_POWER_DB) XPIC_POWER_SPEF=$(ECO_POWER_RESULTS)/eco_before \
	  XPIC_POWER_ACTIVITY=$(ECO_POWER_ACTIVITY) XPIC_POWER_RESIZED=$(ECO_POWER_RESULTS)/eco_power_resized.txt \
	  XPIC_POWER_REPORT=$(ECO_POWER_REPORTS)/power_before.txt
	$(ECO_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/lp/eco_power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate_after \
	  CORNERS=typ XPIC_POWER_DB=$(ECO_POWER_RESULTS)/6_final.odb XPIC_POWER_SPEF=$(ECO_POWER_RESULTS)/eco_after \
	  XPIC_POWER_ACTIVITY=$(ECO_POWER_ACTIVITY) XPIC_POWER_RESIZED=$(ECO_POWER_RESULTS)/eco_power_resized.txt \
	  XPIC_POWER_REPORT=$(ECO_POWER_REPORTS)/power_after.txt
	mkdir -p $(ECO_POWER_OUT)
	cat $(ECO_POWER_REPORTS)/power_before.txt $(ECO_POWER_REPORTS)/power_after.txt > $(ECO_POWER_OUT)/eco_power_estimate.txt
