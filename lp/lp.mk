# ============================================================================
# lp.mk : release 1.2 sources, built as patches on release 1.1
# ============================================================================

LP_DIR      := $(CURDIR)/lp
LP_OUT      ?= $(CURDIR)/build/xpic_rls_lp
LP_SRC       = $(LP_OUT)/src
LP_PATCHES   = $(sort $(wildcard $(RESEND_DIR)/*.patch)) $(sort $(wildcard $(LP_DIR)/*.patch))
LP_CONFIG   := signoff/xpic_rls_lp.toml
# A later release on the same flow names its own variant and settings
LP_VARIANT   = lp
LP_CONFIG_MK = $(LP_DIR)/config.mk

.PHONY: lp-sources lp-vectors lp-bench lp-mutants lp-loads lp-power

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The release 1.1 patches go first, then those of release 1.2, on a fresh
# copy of the release 1.0 sources. The vectors are written again from the
# patched model. Only files whose content changed are written, so that the
# flow's stages see new dates only where their inputs changed.
lp-sources:
	rm -rf $(LP_SRC).new && mkdir -p $(LP_SRC).new
	cp -r rtl tb model tests $(LP_SRC).new/
	set -e; for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(LP_SRC).new < $$patch; \
	done
	cd $(LP_SRC).new && $(PYTHON) tests/gen_vectors.py
	mkdir -p $(LP_SRC) && rsync -rc --delete $(LP_SRC).new/ $(LP_SRC)/ && rm -rf $(LP_SRC).new
	@echo "lp-sources: $(words $(LP_PATCHES)) patches applied in $(LP_SRC)"

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
# The bench patch of release 1.1 names the vectors of its own copy of the
# sources, so the release 1.2 bench reads those. They must equal the vectors
# that the release 1.2 model writes.
lp-vectors: lp-sources eco-resend-sources
	@if diff -r -q $(RESEND_SRC)/tests/cases $(LP_SRC)/tests/cases > $(LP_OUT)/vectors.diff; then \
	  echo "VECTORS PASS: $$(find $(LP_SRC)/tests/cases -type f | wc -l) files of the release 1.2 vectors equal release 1.1's"; \
	else \
	  echo "VECTORS FAIL: the release 1.2 vectors differ from release 1.1's, which its bench reads: $$(head -n 1 $(LP_OUT)/vectors.diff)"; \
	  exit 1; \
	fi

lp-bench: lp-vectors
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out build/signoff/$(LP_VARIANT)_bench

lp-mutants: lp-vectors
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(LP_VARIANT)_mutants

# ----------------------------------------------------------------------------
# Register loads and power estimate
# ----------------------------------------------------------------------------
# Share of the workload's clk_core cycles in which each register loads, in
# release 1.1 and in release 1.2, and the gain of the patch estimated from
# the release 1.1 sign-off's instance power and routed netlist
lp-loads: lp-sources eco-resend-sources
	$(PYTHON) lp/register_loads.py --source $(RESEND_SRC) --out $(LP_OUT)/loads
	$(PYTHON) lp/register_loads.py --source $(LP_SRC) --out $(LP_OUT)/loads_lp

lp-power: lp-loads
	$(PYTHON) lp/power_estimate.py --loads $(LP_OUT)/loads/registers.tsv \
	  --loads-lp $(LP_OUT)/loads_lp/registers.tsv \
	  --power build/signoff/resend/power/instances.tsv --netlist $(RESEND_OUT)/final.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The release 1.0 stages of flow/flow.mk, on the patched sources with the
# settings of lp/config.mk, in a variant and output folder of their own. The
# ECO is published in build/xpic_rls_lp/eco, because the power recovery step
# after it publishes the release 1.2 layout.
LP_ECO_OUT   = $(LP_OUT)/eco

# The ECO's key hashes every settings file: both config.mk files, and each
# file of lp/ that lp/config.mk names as $(LP_ROOT)/lp/...
LP_NAMED     = LP_ROOT\)/lp/[^ )]+
LP_SETTINGS := lp/config.mk flow/config.mk \
               $(sort $(shell grep -oE '$(LP_NAMED)' lp/config.mk | cut -d/ -f2-))

LP_FLOW = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=$(LP_VARIANT) \
          FLOW_OUT=$(LP_OUT) ECO_OUT=$(LP_ECO_OUT) FLOW_CONFIG=$(LP_CONFIG_MK) \
          FLOW_CONFIG_FILES="$(LP_SETTINGS)" \
          ECO_SOURCE=$(LP_BALANCE_RESULTS) ECO_SOURCE_STAGE=lp-clock-balance-stage

.PHONY: lp-synth lp-floorplan lp-place lp-place-timing lp-cts lp-grt lp-route lp-finish lp-eco \
        lp-clock-balance lp-clock-balance-stage lp-clock-balance-run \
        lp-power-recovery lp-power-recovery-run lp-final lp-final-image

lp-synth: lp-sources
	$(LP_FLOW) synth

lp-floorplan: lp-sources
	$(LP_FLOW) floorplan

# Placement with the placed-design checks, then build/xpic_rls_lp/placed.odb
lp-place: lp-sources
	$(LP_FLOW) place

lp-place-timing:
	$(LP_FLOW) place-timing

lp-cts: lp-sources
	$(LP_FLOW) cts

lp-grt: lp-sources
	$(LP_FLOW) grt

lp-route: lp-sources
	$(LP_FLOW) route

lp-finish: lp-sources
	$(LP_FLOW) finish

lp-eco: lp-sources
	$(LP_FLOW) eco

# ----------------------------------------------------------------------------
# Clock balance on the routed tree
# ----------------------------------------------------------------------------
# lp/clock_balance.tcl resizes the core clock buffers of the routed design on
# its extracted wires, in the variant lp_balance, and routes the resized
# buffers' nets again. The ECO reads its result in place of the routed one.
# The stage runs inside $(LP_FLOW), and is kept when the routed design, its
# scripts, the settings and the thread count hash as they did before.
LP_BALANCE_VARIANT = $(LP_VARIANT)_balance
LP_BALANCE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(LP_BALANCE_VARIANT)
LP_BALANCE_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LP_CONFIG_MK) \
                     WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(LP_BALANCE_VARIANT) NUM_CORES=$(FLOW_CORES)
lp_balance_script  = $(LP_BALANCE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) CORNERS=slow $(3)
LP_BALANCE_INPUTS  = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(LP_SETTINGS) \
                     $(addprefix lp/,clock_balance.tcl resize_open.tcl resize_close.tcl) \
                     $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl fastroute.tcl)
LP_BALANCE_KEY     = $(LP_OUT)/clock_balance.key

lp-clock-balance: lp-sources
	$(LP_FLOW) lp-clock-balance-stage

lp-clock-balance-stage: finish
	set -o pipefail; \
	{ sha256sum $(LP_BALANCE_INPUTS) | cut -d' ' -f1 && \
	  echo $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(FLOW_CORES); \
	} | sha256sum | cut -d' ' -f1 > $(LP_BALANCE_KEY).new
	if cmp -s $(LP_BALANCE_KEY).new $(LP_BALANCE_KEY) && [ -s $(LP_BALANCE_RESULTS)/6_final.odb ]; then \
	  echo "Clock balance kept: inputs unchanged since its result ($$(cat $(LP_BALANCE_KEY)))"; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-clock-balance-run; \
	fi
	mv $(LP_BALANCE_KEY).new $(LP_BALANCE_KEY)

lp-clock-balance-run:
	rm -f $(LP_BALANCE_KEY)
	rm -rf $(LP_BALANCE_RESULTS) && mkdir -p $(LP_BALANCE_RESULTS)
	$(call lp_balance_script,flow/scripts/eco_timing.tcl,eco_timing_before,XPIC_ECO_DB=$(FLOW_RESULTS)/6_final.odb XPIC_ECO_LABEL=before)
	$(call lp_balance_script,lp/clock_balance.tcl,clock_balance,XPIC_RESIZE_DB=$(FLOW_RESULTS)/6_final.odb \
	  XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS))
	cp $(LP_BALANCE_RESULTS)/6_1_fill.odb $(LP_BALANCE_RESULTS)/6_final.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(LP_BALANCE_RESULTS)/6_final.sdc
	$(call lp_balance_script,flow/scripts/eco_timing.tcl,eco_timing_after,XPIC_ECO_DB=$(LP_BALANCE_RESULTS)/6_final.odb XPIC_ECO_LABEL=after)

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# lp/eco_power.tcl runs on the ECO's published database, in the variant
# lp_power with the ECO's corners and margins. Like flow/scripts/eco.tcl, it
# reads the SPEF files that eco_timing.tcl extracts into RESULTS_DIR
# (eco_before_CORNER.spef), and writes RESULTS_DIR/6_1_fill.odb, from which
# the ORFS final report and GDS are made. The result is published as
# build/xpic_rls_lp/final.*, the layout that release 1.2 signs off.
LP_POWER_SCRIPT  = lp/eco_power.tcl
LP_POWER_VARIANT = $(LP_VARIANT)_power
LP_POWER_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(LP_POWER_VARIANT)
LP_POWER_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(LP_POWER_VARIANT)
LP_POWER_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LP_CONFIG_MK) \
                   WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(LP_POWER_VARIANT) NUM_CORES=$(FLOW_CORES)
lp_power_script  = $(LP_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
                   CORNERS="$(ECO_CORNERS)" $(3)

# The step is kept when the ECO's result, the scripts, the settings, the
# margins and the thread count hash as they did for the published result.
# The key is written by lines without a sub-make, so make -n leaves it alone.
LP_POWER_INPUTS  = $(LP_ECO_OUT)/final.odb $(LP_ECO_OUT)/final.sdc $(LP_POWER_SCRIPT) $(LP_SETTINGS) \
                   lp/resize_open.tcl lp/resize_close.tcl \
                   $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl fastroute.tcl)
LP_POWER_KEY     = $(LP_OUT)/power_recovery.key

lp-power-recovery: lp-eco
	@test -f $(LP_POWER_SCRIPT) || { echo "lp-power-recovery: no $(LP_POWER_SCRIPT), so release 1.2 has no power recovery step"; exit 1; }
	set -o pipefail; \
	{ sha256sum $(LP_POWER_INPUTS) | cut -d' ' -f1 && \
	  echo $(ECO_CORNERS) $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(FLOW_CORES); \
	} | sha256sum | cut -d' ' -f1 > $(LP_POWER_KEY).new
	if cmp -s $(LP_POWER_KEY).new $(LP_POWER_KEY) && [ -s $(LP_OUT)/final.odb ]; then \
	  echo "Power recovery kept: inputs unchanged since the published result ($$(cat $(LP_POWER_KEY)))"; \
	else \
	  $(MAKE) --no-print-directory lp-power-recovery-run; \
	fi
	mv $(LP_POWER_KEY).new $(LP_POWER_KEY)

lp-power-recovery-run:
	rm -f $(LP_POWER_KEY)
	rm -rf $(LP_POWER_RESULTS) && mkdir -p $(LP_POWER_RESULTS)
	$(call lp_power_script,flow/scripts/eco_timing.tcl,eco_timing_before,XPIC_ECO_DB=$(LP_ECO_OUT)/final.odb XPIC_ECO_LABEL=before)

# Power recovery step
	$(call lp_power_script,$(LP_POWER_SCRIPT),eco_power,XPIC_RESIZE_DB=$(LP_ECO_OUT)/final.odb \
	  XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN))

	cp $(LP_ECO_OUT)/final.sdc $(LP_POWER_RESULTS)/6_1_fill.sdc
	cp $(LP_ECO_OUT)/final.sdc $(LP_POWER_RESULTS)/6_final.sdc
	$(LP_POWER_ORFS) do-6_report
	$(LP_POWER_ORFS) do-gds
	$(call lp_power_script,flow/scripts/eco_timing.tcl,eco_timing_after,XPIC_ECO_DB=$(LP_POWER_RESULTS)/6_final.odb XPIC_ECO_LABEL=after)
	cat $(LP_POWER_REPORTS)/eco_before_func.txt $(LP_POWER_REPORTS)/eco_after_func.txt > $(LP_OUT)/power_timing.txt
	$(call publish,$(LP_POWER_RESULTS)/6_final.odb,$(LP_OUT)/final.odb)
	$(call publish,$(LP_POWER_RESULTS)/6_final.gds,$(LP_OUT)/final.gds)
	$(call publish,$(LP_POWER_RESULTS)/6_final.v,$(LP_OUT)/final.v)
	$(call publish,$(LP_POWER_RESULTS)/6_final.sdc,$(LP_OUT)/final.sdc)

# The published layout of release 1.2
lp-final: lp-power-recovery

# Layout and clock pictures of the published layout
lp-final-image:
	$(LP_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image XPIC_STAGE=6_final
	$(LP_POWER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image_clocks \
	  XPIC_STAGE=6_final XPIC_IMAGE_VIEW=clocks
	cp $(LP_POWER_REPORTS)/xpic_rls_6_final.png $(LP_OUT)/final.png
	cp $(LP_POWER_REPORTS)/xpic_rls_6_final_clocks.png $(LP_OUT)/final_clocks.png

include $(LP_DIR)/clock_trial.mk
