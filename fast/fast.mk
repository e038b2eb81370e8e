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
# extracted. Its result is the published release 1.5 layout.
FAST_FIX = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
           FLOW_VARIANT=$(FAST_VARIANT) FLOW_OUT=$(FAST_OUT) FLOW_CONFIG=$(FAST_DIR)/config.mk \
           FLOW_CONFIG_FILES="$(FAST_SETTINGS)" FLOW_CORES=$(FAST_CORES) \
           ECO_VARIANT=$(FAST_VARIANT)_fix ECO_SOURCE=$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FAST_VARIANT)_power \
           ECO_SOURCE_STAGE=fast-power-done ECO_OUT=$(FAST_OUT)/fix ECO_SETUP_MARGIN=0.20

.PHONY: fast-power-done fast-timing-fix fast-layout

fast-power-done:

fast-timing-fix: fast-final
	$(FAST_FIX) eco

fast-layout: fast-timing-fix
	$(call publish,$(FAST_OUT)/fix/final.odb,$(FAST_OUT)/final.odb)
	$(call publish,$(FAST_OUT)/fix/final.gds,$(FAST_OUT)/final.gds)
	$(call publish,$(FAST_OUT)/fix/final.v,$(FAST_OUT)/final.v)
	$(call publish,$(FAST_OUT)/fix/final.sdc,$(FAST_OUT)/final.sdc)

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
FAST_FIX_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FAST_DIR)/config.mk \
                   WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FAST_VARIANT)_fix NUM_CORES=$(FAST_CORES)
FAST_FIX_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(FAST_VARIANT)_fix

.PHONY: fast-final-images
fast-final-images:
	set -e; for view in cells clocks; do \
	  $(FAST_FIX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image_$$view \
	    XPIC_STAGE=6_final XPIC_IMAGE_VIEW=$$view; \
	done
	cp $(FAST_FIX_REPORTS)/xpic_rls_6_final.png $(FAST_OUT)/final.png
	cp $(FAST_FIX_REPORTS)/xpic_rls_6_final_clocks.png $(FAST_OUT)/final_clocks.png
