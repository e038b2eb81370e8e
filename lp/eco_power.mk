# ============================================================================
# eco_power.mk : post-route downsizing of release 1.2
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The stage reads the routed result of release 1.2's ECO and writes an ORFS
# variant of its own, whose final report and GDS follow. ECO_POWER_AFTER
# names the target that makes the input, for a make that hooks the stage in.
ECO_POWER_VARIANT      ?= lp_eco_power
ECO_POWER_DB           ?= $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/lp_eco/6_final.odb
ECO_POWER_SDC          ?= $(basename $(ECO_POWER_DB)).sdc
ECO_POWER_OUT          ?= $(or $(LP_OUT),$(CURDIR)/build/xpic_rls_lp)/power
ECO_POWER_CONFIG       ?= $(CURDIR)/lp/config.mk
ECO_POWER_CONFIG_FILES ?= lp/config.mk flow/config.mk
ECO_POWER_AFTER        ?=

# Reroute guard (ns), slew ceiling (ns) and number of rounds. Left empty,
# each takes the default that lp/eco_power.tcl gives and derives.
ECO_POWER_SETUP_GUARD  ?=
ECO_POWER_MAX_SLEW     ?=
ECO_POWER_ROUNDS       ?=

# Activity of a sign-off run (its activity/activity.tcl), read only by the
# power estimate
ECO_POWER_ACTIVITY     ?=

ECO_POWER_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(ECO_POWER_VARIANT)
ECO_POWER_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(ECO_POWER_VARIANT)
ECO_POWER_KEY      = $(ECO_POWER_OUT)/eco_power.key
ECO_POWER_SETTINGS = $(if $(ECO_POWER_SETUP_GUARD),XPIC_POWER_SETUP_GUARD=$(ECO_POWER_SETUP_GUARD)) \
                     $(if $(ECO_POWER_MAX_SLEW),XPIC_POWER_MAX_SLEW=$(ECO_POWER_MAX_SLEW)) \
                     $(if $(ECO_POWER_ROUNDS),XPIC_POWER_ROUNDS=$(ECO_POWER_ROUNDS))

# One ORFS goal a sub-make, as for the release 1.0 ECO (flow/flow.mk)
ECO_POWER_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_POWER_CONFIG) \
                     WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_POWER_VARIANT) NUM_CORES=$(FLOW_CORES)
eco_power_script   = $(ECO_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
                     CORNERS="$(ECO_CORNERS)" $(3)

.PHONY: lp-eco-power lp-eco-power-run lp-eco-power-estimate

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# The stage is kept when the input database, the scripts, constraints and
# settings and the thread count hash as they did for the published result.
# A missing input stops it before anything runs.
ECO_POWER_INPUTS = $(ECO_POWER_DB) $(ECO_POWER_SDC) $(ECO_POWER_CONFIG_FILES) lp/eco_power.tcl \
                   $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl fastroute.tcl) \
                   $(sort $(wildcard flow/constraints/*.sdc))

lp-eco-power: $(ECO_POWER_AFTER)
	sums=$$(sha256sum $(ECO_POWER_INPUTS)) || exit 1; \
	key=$$( { echo "$$sums" | cut -d' ' -f1; \
	          echo $(ECO_CORNERS) $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(ECO_HOLD_MARGIN) \
	               $(ECO_SETUP_MARGIN) $(ECO_POWER_SETTINGS) $(FLOW_CORES); \
	        } | sha256sum | cut -d' ' -f1); \
	if [ -s $(ECO_POWER_KEY) ] && [ "$$(cat $(ECO_POWER_KEY))" = "$$key" ] && [ -s $(ECO_POWER_OUT)/final.odb ]; then \
	  echo "Power recovery kept: inputs unchanged since the published result ($$key)"; \
	else \
	  rm -f $(ECO_POWER_KEY) && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-eco-power-run && \
	  echo $$key > $(ECO_POWER_KEY); \
	fi

# Both modes are timed before and after on the stage's own extraction. The
# downsizing session reads the SPEF files of the first timing run.
lp-eco-power-run:
	rm -rf $(ECO_POWER_RESULTS) && mkdir -p $(ECO_POWER_RESULTS) $(ECO_POWER_OUT)
	$(call eco_power_script,flow/scripts/eco_timing.tcl,eco_timing_before_shift, \
	  XPIC_ECO_DB=$(ECO_POWER_DB) XPIC_ECO_LABEL=before XPIC_MODE=shift)
	$(call eco_power_script,flow/scripts/eco_timing.tcl,eco_timing_before, \
	  XPIC_ECO_DB=$(ECO_POWER_DB) XPIC_ECO_LABEL=before)
	$(call eco_power_script,lp/eco_power.tcl,eco_power,XPIC_POWER_DB=$(ECO_POWER_DB) $(ECO_POWER_SETTINGS) \
	  XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN))
	cp $(ECO_POWER_SDC) $(ECO_POWER_RESULTS)/6_1_fill.sdc
	cp $(ECO_POWER_SDC) $(ECO_POWER_RESULTS)/6_final.sdc
	$(ECO_POWER_ORFS) do-6_report
	$(ECO_POWER_ORFS) do-gds
	$(call eco_power_script,flow/scripts/eco_timing.tcl,eco_timing_after_shift, \
	  XPIC_ECO_DB=$(ECO_POWER_RESULTS)/6_final.odb XPIC_ECO_LABEL=after XPIC_MODE=shift)
	$(call eco_power_script,flow/scripts/eco_timing.tcl,eco_timing_after, \
	  XPIC_ECO_DB=$(ECO_POWER_RESULTS)/6_final.odb XPIC_ECO_LABEL=after)
	cat $(foreach label,before after,$(foreach mode,func shift,$(ECO_POWER_REPORTS)/eco_$(label)_$(mode).txt)) \
	  > $(ECO_POWER_OUT)/eco_power_timing.txt
	cp $(ECO_POWER_RESULTS)/eco_power_resized.txt $(ECO_POWER_OUT)/eco_power_resized.txt
	cp $(ECO_POWER_RESULTS)/6_final.odb $(ECO_POWER_OUT)/final.odb
	cp $(ECO_POWER_RESULTS)/6_final.gds $(ECO_POWER_OUT)/final.gds
	cp $(ECO_POWER_RESULTS)/6_final.v   $(ECO_POWER_OUT)/final.v
	cp $(ECO_POWER_RESULTS)/6_final.sdc $(ECO_POWER_OUT)/final.sdc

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
	cat $(ECO_POWER_REPORTS)/power_before.txt $(ECO_POWER_REPORTS)/power_after.txt > $(ECO_POWER_OUT)/eco_power_estimate.txt
