# ============================================================================
# fast.mk : release 1.5 sources and layout, the 125 MHz grade
# ============================================================================

FAST_DIR      := $(CURDIR)/fast
FAST_OUT      ?= $(CURDIR)/build/xpic_rls_fast
FAST_SRC       = $(FAST_OUT)/src
FAST_CONFIG   := signoff/xpic_rls_fast.toml
FAST_PATCHES   = $(FREEZE_PATCHES) $(sort $(wildcard $(FAST_DIR)/*.patch))
FAST_SETTINGS := fast/config.mk $(SPARE_SETTINGS) $(sort $(wildcard fast/constraints/*.sdc)) \
                 $(addprefix flow/constraints/,xpic_rls_flow.sdc xpic_rls_func.sdc xpic_rls_shift.sdc xpic_rls.sdc)
FAST_CORES    ?= 8
# A trial of the flow names a variant and output folder of its own
FAST_VARIANT  ?= fast
export XPIC_FAST_SRC = $(FAST_SRC)

# ----------------------------------------------------------------------------
# Release 1.2 targets on the release 1.5 sources and settings
# ----------------------------------------------------------------------------
# Every lp-* target of lp/lp.mk runs as fast-* in the variant fast, with the
# patches of releases 1.1 to 1.5 applied in that order.
FAST_LP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
          LP_VARIANT=$(FAST_VARIANT) LP_OUT=$(FAST_OUT) LP_CONFIG_MK=$(FAST_DIR)/config.mk \
          LP_CONFIG=$(FAST_CONFIG) LP_PATCHES="$(FAST_PATCHES)" LP_SETTINGS="$(FAST_SETTINGS)" \
          FLOW_CORES=$(FAST_CORES)

FAST_STAGES := sources synth floorplan place place-timing cts grt route finish \
               eco clock-balance power-recovery final

.PHONY: $(addprefix fast-,$(FAST_STAGES))

$(addprefix fast-,$(FAST_STAGES)): fast-%:
	$(FAST_LP) lp-$*

# ----------------------------------------------------------------------------
# Timing fix and the published layout
# ----------------------------------------------------------------------------
# As in release 1.3, the release 1.0 ECO script runs once more on the result
# of the power recovery step, in the variant fast_fix, with a setup margin of
# 0.20 ns for the loss that its first pass read once its routes were
# extracted. The mend step below works on its result.
FAST_FIX = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
           FLOW_VARIANT=$(FAST_VARIANT) FLOW_OUT=$(FAST_OUT) FLOW_CONFIG=$(FAST_DIR)/config.mk \
           FLOW_CONFIG_FILES="$(FAST_SETTINGS)" FLOW_CORES=$(FAST_CORES) \
           ECO_VARIANT=$(FAST_VARIANT)_fix ECO_SOURCE=$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FAST_VARIANT)_power \
           ECO_SOURCE_STAGE=fast-power-done ECO_OUT=$(FAST_OUT)/fix ECO_SETUP_MARGIN=0.20

.PHONY: fast-power-done fast-timing-fix fast-layout

fast-power-done:

fast-timing-fix: fast-final
	$(FAST_FIX) eco

# ----------------------------------------------------------------------------
# Mend step
# ----------------------------------------------------------------------------
# The cells named in fast/fix_config.mk, for misses that sign-off reads on
# the fixed layout and the flow's own timing does not, are sized in the
# variant fast_mend by the release 1.3 mend script, and their nets routed
# again. Its result is the published release 1.5 layout. The step is kept
# when its inputs hash as before.
FAST_MEND_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FAST_VARIANT)_mend
FAST_MEND_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FAST_DIR)/fix_config.mk \
                    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FAST_VARIANT)_mend NUM_CORES=$(FAST_CORES)
FAST_MEND_INPUTS  = $(FAST_OUT)/fix/final.odb $(FAST_OUT)/fix/final.sdc fast/fix_config.mk spare/mend.tcl \
                    $(FAST_SETTINGS) $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl fastroute.tcl)
FAST_MEND_KEY     = $(FAST_OUT)/mend.key

.PHONY: fast-mend fast-mend-run

fast-mend: fast-timing-fix
	set -o pipefail; \
	{ sha256sum $(FAST_MEND_INPUTS) | cut -d' ' -f1 && echo $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(FAST_CORES); \
	} | sha256sum | cut -d' ' -f1 > $(FAST_MEND_KEY).new
	if cmp -s $(FAST_MEND_KEY).new $(FAST_MEND_KEY) && [ -s $(FAST_OUT)/final.odb ]; then \
	  echo "Mend kept: inputs unchanged since the published result ($$(cat $(FAST_MEND_KEY)))"; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-mend-run; \
	fi
	mv $(FAST_MEND_KEY).new $(FAST_MEND_KEY)

fast-mend-run:
	rm -f $(FAST_MEND_KEY)
	rm -rf $(FAST_MEND_RESULTS) && mkdir -p $(FAST_MEND_RESULTS)
	$(FAST_MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/spare/mend.tcl RUN_LOG_NAME_STEM=mend CORNERS="$(ECO_CORNERS)" \
	  XPIC_MEND_DB=$(FAST_OUT)/fix/final.odb XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)
	cp $(FAST_OUT)/fix/final.sdc $(FAST_MEND_RESULTS)/6_1_fill.sdc
	cp $(FAST_OUT)/fix/final.sdc $(FAST_MEND_RESULTS)/6_final.sdc
	$(FAST_MEND_ORFS) do-6_report
	$(FAST_MEND_ORFS) do-gds
	$(FAST_MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_after \
	  CORNERS="$(ECO_CORNERS)" XPIC_ECO_DB=$(FAST_MEND_RESULTS)/6_final.odb XPIC_ECO_LABEL=after
	cp $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(FAST_VARIANT)_mend/eco_after_func.txt $(FAST_OUT)/mend_timing.txt
	$(call publish,$(FAST_MEND_RESULTS)/6_final.odb,$(FAST_OUT)/final.odb)
	$(call publish,$(FAST_MEND_RESULTS)/6_final.gds,$(FAST_OUT)/final.gds)
	$(call publish,$(FAST_MEND_RESULTS)/6_final.v,$(FAST_OUT)/final.v)
	$(call publish,$(FAST_MEND_RESULTS)/6_final.sdc,$(FAST_OUT)/final.sdc)

# The published release 1.5 layout
fast-layout: fast-mend

# ----------------------------------------------------------------------------
# Setup paths by unit
# ----------------------------------------------------------------------------
# Endpoints of each unit in slack bands, the worst paths of each unit with
# their clock arrivals, and the SRAM read paths, at slow after placement and
# after the tree. The reports are written beside the flow's own.
FAST_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FAST_DIR)/config.mk \
               WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FAST_CORES)

.PHONY: fast-paths
fast-paths:
	set -e; for stage in 3_place 4_cts; do \
	  $(FAST_ORFS) FLOW_VARIANT=$(FAST_VARIANT) run RUN_SCRIPT=$(FAST_DIR)/report_paths.tcl \
	    RUN_LOG_NAME_STEM=paths_$$stage XPIC_STAGE=$$stage; \
	done

# ----------------------------------------------------------------------------
# Pictures of the published layout
# ----------------------------------------------------------------------------
FAST_IMAGE_ORFS    = $(FAST_MEND_ORFS)
FAST_IMAGE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(FAST_VARIANT)_mend

.PHONY: fast-final-images
fast-final-images:
	set -e; for view in cells clocks; do \
	  $(FAST_IMAGE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image_$$view \
	    XPIC_STAGE=6_final XPIC_IMAGE_VIEW=$$view; \
	done
	cp $(FAST_IMAGE_REPORTS)/xpic_rls_6_final.png $(FAST_OUT)/final.png
	cp $(FAST_IMAGE_REPORTS)/xpic_rls_6_final_clocks.png $(FAST_OUT)/final_clocks.png
