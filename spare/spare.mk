# ============================================================================
# spare.mk : release 1.3 sources and layout, on the release 1.2 flow
# ============================================================================

SPARE_DIR      := $(CURDIR)/spare
SPARE_OUT      ?= $(CURDIR)/build/xpic_rls_spare
SPARE_SRC       = $(SPARE_OUT)/src
SPARE_CONFIG   := signoff/xpic_rls_spare.toml
SPARE_PATCHES   = $(sort $(wildcard $(RESEND_DIR)/*.patch)) $(sort $(wildcard $(LP_DIR)/*.patch)) \
                  $(sort $(wildcard $(SPARE_DIR)/*.patch))
SPARE_SETTINGS := spare/config.mk $(LP_SETTINGS) $(addprefix spare/,floorplan.tcl spares.tcl version_keep.tcl \
                  macro_place_pre.tcl macro_place_post.tcl pdn_post.tcl)

# Release 1.3 runs at 8 threads, so that its layout and release 1.4's fit in
# one sign-off run of about five hours.
SPARE_CORES    ?= 8

# ----------------------------------------------------------------------------
# Release 1.2 targets on the release 1.3 sources and settings
# ----------------------------------------------------------------------------
# Every lp-* target of lp/lp.mk runs as spare-* in the variant spare, with the
# 1.1, 1.2 and 1.3 patches applied in that order.
SPARE_LP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
           LP_VARIANT=spare LP_OUT=$(SPARE_OUT) LP_CONFIG_MK=$(SPARE_DIR)/config.mk \
           LP_CONFIG=$(SPARE_CONFIG) LP_PATCHES="$(SPARE_PATCHES)" LP_SETTINGS="$(SPARE_SETTINGS)" \
           FLOW_CORES=$(SPARE_CORES)

SPARE_STAGES := sources vectors bench mutants synth floorplan place place-timing cts grt route finish \
                eco clock-balance power-recovery final

.PHONY: $(addprefix spare-,$(SPARE_STAGES))

$(addprefix spare-,$(SPARE_STAGES)): spare-%:
	$(SPARE_LP) lp-$*

# ----------------------------------------------------------------------------
# Timing fix on the power-recovered layout
# ----------------------------------------------------------------------------
# The release 1.0 ECO script runs once more, on the result of the power
# recovery step, in the variant spare_fix, and its result is the published
# release 1.3 layout. In run sa the first ECO pass read +0.10 ns of setup on
# its own estimate and -0.081 ns once its routes were extracted (8 endpoints
# of u_filter/write_value behind 0.3 ns of clock skew), and the power
# recovery step repairs hold only. The second pass repairs setup to a margin
# of 0.20 ns for that loss.
SPARE_FIX_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/spare_fix
SPARE_FIX = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
            FLOW_VARIANT=spare FLOW_OUT=$(SPARE_OUT) FLOW_CONFIG=$(SPARE_DIR)/config.mk \
            FLOW_CONFIG_FILES="$(SPARE_SETTINGS)" FLOW_CORES=$(SPARE_CORES) \
            ECO_VARIANT=spare_fix ECO_SOURCE=$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/spare_power \
            ECO_SOURCE_STAGE=spare-power-done ECO_OUT=$(SPARE_OUT)/fix ECO_SETUP_MARGIN=0.20

.PHONY: spare-timing-fix spare-power-done spare-layout

spare-power-done:

spare-timing-fix: spare-final
	$(SPARE_FIX) eco

# ----------------------------------------------------------------------------
# Mend step
# ----------------------------------------------------------------------------
# Cells and nets named in spare/fix_config.mk, for misses that sign-off reads
# on the fixed layout and the flow's own timing does not, are sized and
# routed again in the variant spare_mend. Its result is the published
# release 1.3 layout. The step is kept when its inputs hash as before.
SPARE_MEND_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/spare_mend
SPARE_MEND_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SPARE_DIR)/fix_config.mk \
                     WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=spare_mend NUM_CORES=$(SPARE_CORES)
SPARE_MEND_INPUTS  = $(SPARE_OUT)/fix/final.odb $(SPARE_OUT)/fix/final.sdc spare/fix_config.mk spare/mend.tcl \
                     $(SPARE_SETTINGS) $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl fastroute.tcl)
SPARE_MEND_KEY     = $(SPARE_OUT)/mend.key

.PHONY: spare-mend spare-mend-run

spare-mend: spare-timing-fix
	set -o pipefail; \
	{ sha256sum $(SPARE_MEND_INPUTS) | cut -d' ' -f1 && echo $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(SPARE_CORES); \
	} | sha256sum | cut -d' ' -f1 > $(SPARE_MEND_KEY).new
	if cmp -s $(SPARE_MEND_KEY).new $(SPARE_MEND_KEY) && [ -s $(SPARE_OUT)/final.odb ]; then \
	  echo "Mend kept: inputs unchanged since the published result ($$(cat $(SPARE_MEND_KEY)))"; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-mend-run; \
	fi
	mv $(SPARE_MEND_KEY).new $(SPARE_MEND_KEY)

spare-mend-run:
	rm -f $(SPARE_MEND_KEY)
	rm -rf $(SPARE_MEND_RESULTS) && mkdir -p $(SPARE_MEND_RESULTS)
	$(SPARE_MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/spare/mend.tcl RUN_LOG_NAME_STEM=mend CORNERS="$(ECO_CORNERS)" \
	  XPIC_MEND_DB=$(SPARE_OUT)/fix/final.odb XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)
	cp $(SPARE_OUT)/fix/final.sdc $(SPARE_MEND_RESULTS)/6_1_fill.sdc
	cp $(SPARE_OUT)/fix/final.sdc $(SPARE_MEND_RESULTS)/6_final.sdc
	$(SPARE_MEND_ORFS) do-6_report
	$(SPARE_MEND_ORFS) do-gds
	$(SPARE_MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_after \
	  CORNERS="$(ECO_CORNERS)" XPIC_ECO_DB=$(SPARE_MEND_RESULTS)/6_final.odb XPIC_ECO_LABEL=after
	cp $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/spare_mend/eco_after_func.txt $(SPARE_OUT)/mend_timing.txt
	$(call publish,$(SPARE_MEND_RESULTS)/6_final.odb,$(SPARE_OUT)/final.odb)
	$(call publish,$(SPARE_MEND_RESULTS)/6_final.gds,$(SPARE_OUT)/final.gds)
	$(call publish,$(SPARE_MEND_RESULTS)/6_final.v,$(SPARE_OUT)/final.v)
	$(call publish,$(SPARE_MEND_RESULTS)/6_final.sdc,$(SPARE_OUT)/final.sdc)

# The published release 1.3 layout
spare-layout: spare-mend

# Layout, clock and spare pictures of the published layout
SPARE_FIX_ORFS = $(SPARE_MEND_ORFS)
SPARE_FIX_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/spare_mend

.PHONY: spare-final-images
spare-final-images:
	set -e; for view in cells clocks spares; do \
	  $(SPARE_FIX_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image_$$view \
	    XPIC_STAGE=6_final XPIC_IMAGE_VIEW=$$view; \
	done
	cp $(SPARE_FIX_REPORTS)/xpic_rls_6_final.png $(SPARE_OUT)/final.png
	cp $(SPARE_FIX_REPORTS)/xpic_rls_6_final_clocks.png $(SPARE_OUT)/final_clocks.png
	cp $(SPARE_FIX_REPORTS)/xpic_rls_6_final_spares.png $(SPARE_OUT)/final_spares.png
