# ============================================================================
# clock_trial.mk : trial clock trees on a placed design
# ============================================================================

# One trial is the ORFS tree step of lp/config.mk (or CLOCK_TRIAL_CONFIG) on
# a copy of a placed design, with any XPIC_CTS_ or XPIC_CLOCK_ setting given
# on the command line, measured with estimated parasitics before routing:
#   make lp-clock-trial CLOCK_TRIAL=small_leaves XPIC_CTS_SINK_BUF=sg13g2_buf_4
# CLOCK_TRIAL_TREE measures a tree that exists already, with no tree step.
CLOCK_TRIAL          ?= lp
CLOCK_TRIAL_PLACED   ?= $(CURDIR)/build/xpic_rls_lp/placed.odb
CLOCK_TRIAL_SDC      ?= $(basename $(CLOCK_TRIAL_PLACED)).sdc
CLOCK_TRIAL_ACTIVITY ?= $(CURDIR)/build/signoff/full/activity/activity.tcl
CLOCK_TRIAL_CONFIG   ?= $(LP_DIR)/config.mk
CLOCK_TRIAL_CORES    ?= 3
CLOCK_TRIAL_WORK      = $(CURDIR)/build/clock_trial
CLOCK_TRIAL_VARIANT   = clock_$(CLOCK_TRIAL)
CLOCK_TRIAL_RESULTS   = $(CLOCK_TRIAL_WORK)/results/ihp-sg13g2/xpic_rls/$(CLOCK_TRIAL_VARIANT)
CLOCK_TRIAL_TREE     ?= $(CLOCK_TRIAL_RESULTS)/4_1_cts.odb
CLOCK_TRIAL_OUT       = $(CLOCK_TRIAL_WORK)/$(CLOCK_TRIAL)
CLOCK_TRIAL_OPENROAD  = taskset -c $(CLOCK_TRIAL_CPUS) openroad -exit -no_init -no_splash -threads $(CLOCK_TRIAL_CORES)
CLOCK_TRIAL_CPUS     ?= 0-$(shell echo $$(($(CLOCK_TRIAL_CORES) - 1)))

.PHONY: lp-clock-trial lp-clock-trial-tree lp-clock-trial-measure

lp-clock-trial: lp-sources lp-clock-trial-tree
	$(MAKE) --no-print-directory lp-clock-trial-measure

lp-clock-trial-tree:
	mkdir -p $(CLOCK_TRIAL_RESULTS) $(CLOCK_TRIAL_OUT)
	cp $(CLOCK_TRIAL_PLACED) $(CLOCK_TRIAL_RESULTS)/3_place.odb
	cp $(CLOCK_TRIAL_SDC) $(CLOCK_TRIAL_RESULTS)/3_place.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CLOCK_TRIAL_CONFIG) \
	  WORK_HOME=$(CLOCK_TRIAL_WORK) FLOW_VARIANT=$(CLOCK_TRIAL_VARIANT) \
	  NUM_CORES=$(CLOCK_TRIAL_CORES) SKIP_REPORT_METRICS=1 do-4_1_cts
	grep -h -E '^Clock (resize|gates|drivers|nets)|CTS-0(050|051|052|207|036)|RSZ-00(32|40|51)|hold buffers|Took' \
	  $(CLOCK_TRIAL_WORK)/logs/ihp-sg13g2/xpic_rls/$(CLOCK_TRIAL_VARIANT)/4_1_cts.log > $(CLOCK_TRIAL_OUT)/tree.txt

# Make-up and power at typical, slew and slack at slow and fast, then
# insertion and skew by the clock tree check at every corner
lp-clock-trial-measure:
	mkdir -p $(CLOCK_TRIAL_OUT)
	for corner in typ slow fast; do \
	  CLOCK_TRIAL_ODB=$(CLOCK_TRIAL_TREE) CLOCK_TRIAL_CORNER=$$corner CLOCK_TRIAL_ACTIVITY=$(CLOCK_TRIAL_ACTIVITY) \
	    $(CLOCK_TRIAL_OPENROAD) lp/clock_trial.tcl > $(CLOCK_TRIAL_OUT)/$$corner.log 2>&1 || exit 1; \
	done
	CLOCK_CHECK_ODB=$(CLOCK_TRIAL_TREE) CLOCK_CHECK_SPEF_DIR=$(CLOCK_TRIAL_OUT)/no_spef \
	  $(CLOCK_TRIAL_OPENROAD) scripts/check_clock_tree.tcl > $(CLOCK_TRIAL_OUT)/check.log 2>&1; \
	  echo "clock tree check exit $$?" >> $(CLOCK_TRIAL_OUT)/check.log
	grep -h -E '^(COUNT|POWER|GROUP|SLEW|SLACK|FAIL|NOTE)' $(CLOCK_TRIAL_OUT)/typ.log $(CLOCK_TRIAL_OUT)/slow.log $(CLOCK_TRIAL_OUT)/fast.log
	grep -E '^(PASS|FAIL) .* func |^CLOCK TREE|exit' $(CLOCK_TRIAL_OUT)/check.log
