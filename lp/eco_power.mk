# ============================================================================
# eco_power.mk : post-route downsizing of release 1.2
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The stage reads the routed result of release 1.2's ECO and writes an ORFS
# variant of its own, whose final report and GDS follow. LP_POWER_AFTER
# names the target that makes the input, for a make that hooks the stage in.
LP_POWER_VARIANT      ?= lp_eco_power
LP_POWER_DB           ?= $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/lp_eco/6_final.odb
LP_POWER_SDC          ?= $(basename $(LP_POWER_DB)).sdc
LP_POWER_OUT          ?= $(or $(LP_OUT),$(CURDIR)/build/xpic_rls_lp)/power
LP_POWER_CONFIG       ?= $(CURDIR)/lp/config.mk
LP_POWER_CONFIG_FILES ?= lp/config.mk flow/config.mk
LP_POWER_AFTER        ?=

# Ceiling on the slew of a resized cell's net at the worst corner (ns), half
# the flow's limit. On run z's layout, ceilings of 0.35, 0.5 and 0.7 ns
# saved 0.17, 0.22 and 0.25 mW before routing.
LP_POWER_MAX_SLEW     ?= 0.5
LP_POWER_ROUNDS       ?= 6

# Setup slack kept above the ECO's margin on paths through a resized cell
# (ns). On run z's layout the nets of resized cells and their neighbours came
# back from the router with up to 20% more capacitance, and such paths lost
# up to 0.29 ns between the sizing and extraction.
LP_POWER_SETUP_GUARD  ?= 0.20

# Activity of a sign-off run (its activity/activity.tcl), read only by the
# power estimate
LP_POWER_ACTIVITY     ?=

LP_POWER_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(LP_POWER_VARIANT)
LP_POWER_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(LP_POWER_VARIANT)
LP_POWER_KEY     = $(LP_POWER_OUT)/eco_power.key

# One ORFS goal a sub-make, as for the release 1.0 ECO (flow/flow.mk)
LP_POWER_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LP_POWER_CONFIG) \
                   WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(LP_POWER_VARIANT) NUM_CORES=$(FLOW_CORES)
lp_power_script  = $(LP_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
                   CORNERS="$(ECO_CORNERS)" $(3)

.PHONY: lp-eco-power lp-eco-power-run lp-eco-power-estimate

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# The stage is kept when the input database, the scripts, constraints and
# settings and the thread count hash as they did for the published result.
# A missing input stops it before anything runs.
LP_POWER_INPUTS = $(LP_POWER_DB) $(LP_POWER_SDC) $(LP_POWER_CONFIG_FILES) lp/eco_power.tcl \
                  $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl fastroute.tcl) \
                  $(sort $(wildcard flow/constraints/*.sdc))

lp-eco-power: $(LP_POWER_AFTER)
	sums=$$(sha256sum $(LP_POWER_INPUTS)) || exit 1; \
	key=$$( { echo "$$sums" | cut -d' ' -f1; \
	          echo $(ECO_CORNERS) $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(ECO_HOLD_MARGIN) \
	               $(ECO_SETUP_MARGIN) $(LP_POWER_SETUP_GUARD) $(LP_POWER_MAX_SLEW) $(LP_POWER_ROUNDS) \
	               $(FLOW_CORES); \
	        } | sha256sum | cut -d' ' -f1); \
	if [ -s $(LP_POWER_KEY) ] && [ "$$(cat $(LP_POWER_KEY))" = "$$key" ] && [ -s $(LP_POWER_OUT)/final.odb ]; then \
	  echo "Power recovery kept: inputs unchanged since the published result ($$key)"; \
	else \
	  rm -f $(LP_POWER_KEY) && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-eco-power-run && \
	  echo $$key > $(LP_POWER_KEY); \
	fi

# Both modes are timed before and after on the stage's own extraction. The
# downsizing session reads the SPEF files of the first timing run.
lp-eco-power-run:
	rm -rf $(LP_POWER_RESULTS) && mkdir -p $(LP_POWER_RESULTS) $(LP_POWER_OUT)
	$(call lp_power_script,flow/scripts/eco_timing.tcl,eco_timing_before_shift, \
	  XPIC_ECO_DB=$(LP_POWER_DB) XPIC_ECO_LABEL=before XPIC_MODE=shift)
	$(call lp_power_script,flow/scripts/eco_timing.tcl,eco_timing_before, \
	  XPIC_ECO_DB=$(LP_POWER_DB) XPIC_ECO_LABEL=before)
	$(call lp_power_script,lp/eco_power.tcl,eco_power,XPIC_POWER_DB=$(LP_POWER_DB) \
	  XPIC_POWER_MAX_SLEW=$(LP_POWER_MAX_SLEW) XPIC_POWER_ROUNDS=$(LP_POWER_ROUNDS) \
	  XPIC_POWER_SETUP_GUARD=$(LP_POWER_SETUP_GUARD) \
	  XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN))
	cp $(LP_POWER_SDC) $(LP_POWER_RESULTS)/6_1_fill.sdc
	cp $(LP_POWER_SDC) $(LP_POWER_RESULTS)/6_final.sdc
	$(LP_POWER_ORFS) do-6_report
	$(LP_POWER_ORFS) do-gds
	$(call lp_power_script,flow/scripts/eco_timing.tcl,eco_timing_after_shift, \
	  XPIC_ECO_DB=$(LP_POWER_RESULTS)/6_final.odb XPIC_ECO_LABEL=after XPIC_MODE=shift)
	$(call lp_power_script,flow/scripts/eco_timing.tcl,eco_timing_after, \
	  XPIC_ECO_DB=$(LP_POWER_RESULTS)/6_final.odb XPIC_ECO_LABEL=after)
	cat $(foreach label,before after,$(foreach mode,func shift,$(LP_POWER_REPORTS)/eco_$(label)_$(mode).txt)) \
	  > $(LP_POWER_OUT)/eco_power_timing.txt
	cp $(LP_POWER_RESULTS)/eco_power_resized.txt $(LP_POWER_OUT)/eco_power_resized.txt
	cp $(LP_POWER_RESULTS)/6_final.odb $(LP_POWER_OUT)/final.odb
	cp $(LP_POWER_RESULTS)/6_final.gds $(LP_POWER_OUT)/final.gds
	cp $(LP_POWER_RESULTS)/6_final.v   $(LP_POWER_OUT)/final.v
	cp $(LP_POWER_RESULTS)/6_final.sdc $(LP_POWER_OUT)/final.sdc

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------
# Typical power of the input and of the result under a recorded workload,
# each on the stage's own extraction. The figure of record stays sign-off's.
lp-eco-power-estimate:
	@test -n "$(LP_POWER_ACTIVITY)" || { echo "lp-eco-power-estimate: LP_POWER_ACTIVITY is not set"; exit 1; }
	$(LP_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/lp/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate_before \
	  CORNERS=typ XPIC_POWER_DB=$(LP_POWER_DB) XPIC_POWER_SPEF=$(LP_POWER_RESULTS)/eco_before \
	  XPIC_POWER_ACTIVITY=$(LP_POWER_ACTIVITY) XPIC_POWER_RESIZED=$(LP_POWER_RESULTS)/eco_power_resized.txt \
	  XPIC_POWER_REPORT=$(LP_POWER_REPORTS)/power_before.txt
	$(LP_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/lp/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate_after \
	  CORNERS=typ XPIC_POWER_DB=$(LP_POWER_RESULTS)/6_final.odb XPIC_POWER_SPEF=$(LP_POWER_RESULTS)/eco_after \
	  XPIC_POWER_ACTIVITY=$(LP_POWER_ACTIVITY) XPIC_POWER_RESIZED=$(LP_POWER_RESULTS)/eco_power_resized.txt \
	  XPIC_POWER_REPORT=$(LP_POWER_REPORTS)/power_after.txt
	cat $(LP_POWER_REPORTS)/power_before.txt $(LP_POWER_REPORTS)/power_after.txt > $(LP_POWER_OUT)/eco_power_estimate.txt
