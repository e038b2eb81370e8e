# ============================================================================
# resend.mk : release 1.1 sources, built as patches on release 1.0
# ============================================================================

RESEND_DIR     := $(CURDIR)/eco/resend
RESEND_OUT     ?= $(CURDIR)/build/xpic_rls_resend
RESEND_SRC      = $(RESEND_OUT)/src
RESEND_PATCHES  = $(sort $(wildcard $(RESEND_DIR)/*.patch))

.PHONY: eco-resend-sources eco-resend-synth eco-resend-cones eco-resend eco-resend-run eco-resend-image

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The RTL, testbench, model and vectors of release 1.0 are copied and every
# patch of eco/resend is applied to the copy, so the release 1.0 files stay
# as they are. The copy is rebuilt from scratch each time, and its vectors
# are written again by its own generator from the patched model.
eco-resend-sources:
	rm -rf $(RESEND_SRC).new && mkdir -p $(RESEND_SRC).new
	cp -r rtl tb model tests $(RESEND_SRC).new/
	set -e; for patch in $(RESEND_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(RESEND_SRC).new < $$patch; \
	done
	cd $(RESEND_SRC).new && $(PYTHON) tests/gen_vectors.py
	rm -rf $(RESEND_SRC) && mv $(RESEND_SRC).new $(RESEND_SRC)
	@echo "eco-resend-sources: $(words $(RESEND_PATCHES)) patches applied in $(RESEND_SRC)"

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The 1.0 synthesis script and settings, on the patched RTL. The netlist is
# the release 1.1 netlist that equivalence proves the layout against.
RESEND_SYNTH_VARIANT = $(FLOW_VARIANT)_resend_synth
RESEND_SYNTH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(RESEND_SYNTH_VARIANT)
RESEND_RTL           = $(sort $(wildcard $(RESEND_SRC)/rtl/*.sv)) $(sort $(wildcard $(RESEND_SRC)/rtl/ihp/*.sv))

eco-resend-synth: eco-resend-sources
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(RESEND_SYNTH_VARIANT) NUM_CORES=$(FLOW_CORES) \
	  VERILOG_FILES="$(RESEND_RTL)" synth
	cp $(RESEND_SYNTH_RESULTS)/1_2_yosys.v $(RESEND_OUT)/synth.v

# ----------------------------------------------------------------------------
# Changed registers and their cones
# ----------------------------------------------------------------------------
# Modules whose RTL file is unchanged are left out of the proof (see
# netlist_diff.tcl). The proof and the cones read the 1.0 synthesis that
# the routed layout came from.
RESEND_CELL_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RESEND_MACRO_LIBS = $(foreach m,$(SRAMS_RESEND),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
SRAMS_RESEND      = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
RESEND_DIFF       = $(RESEND_OUT)/diff

# The proof reads the 1.0 synthesis, so under a parallel make the cones wait
# for that stage as well as for the patched copy's.
eco-resend-cones: eco-resend-synth synth
	rm -rf $(RESEND_DIFF) && mkdir -p $(RESEND_DIFF)
	unchanged=$$(for file in rtl/*.sv rtl/ihp/*.sv; do \
	  cmp -s $$file $(RESEND_SRC)/$$file && basename $$file .sv; done | tr '\n' ' '); \
	echo "Modules with unchanged RTL: $$unchanged"; \
	RESEND_OLD_NETLIST=$(FLOW_OUT)/synth.v RESEND_NEW_NETLIST=$(RESEND_OUT)/synth.v \
	RESEND_DIFF_DIR=$(RESEND_DIFF) RESEND_CELL_LIB=$(RESEND_CELL_LIB) \
	RESEND_MACRO_LIBS="$(RESEND_MACRO_LIBS)" RESEND_UNCHANGED_MODULES="$$unchanged" \
	  yosys -q -l $(RESEND_DIFF)/netlist_diff.log -c $(RESEND_DIR)/netlist_diff.tcl
	set -e; for side in old new; do \
	  netlist=$(FLOW_OUT)/synth.v; [ $$side = new ] && netlist=$(RESEND_OUT)/synth.v; \
	  RESEND_NETLIST=$$netlist RESEND_JSON=$(RESEND_DIFF)/$$side.json RESEND_CELL_LIB=$(RESEND_CELL_LIB) \
	  RESEND_MACRO_LIBS="$(RESEND_MACRO_LIBS)" yosys -q -c $(RESEND_DIR)/netlist_json.tcl; \
	done
	$(PYTHON) $(RESEND_DIR)/cones.py $(RESEND_DIFF)/new.json $(RESEND_DIFF)/old.json \
	  $(RESEND_DIFF)/equiv_status.txt $(RESEND_OUT)/cones.tcl | tee $(RESEND_OUT)/cones.txt

# ----------------------------------------------------------------------------
# ECO on the routed release 1.0 layout
# ----------------------------------------------------------------------------
# The stage is kept when the 1.0 layout, the cones, the scripts, the margins
# and the thread count hash as they did for the published result.
RESEND_VARIANT = $(FLOW_VARIANT)_resend
RESEND_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(RESEND_VARIANT)
RESEND_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(RESEND_VARIANT)
# One ORFS goal a sub-make, as for the release 1.0 ECO (flow/flow.mk)
RESEND_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(RESEND_VARIANT) NUM_CORES=$(FLOW_CORES)
resend_script  = $(RESEND_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) CORNERS="$(ECO_CORNERS)" $(3)
RESEND_INPUTS  = $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.sdc $(RESEND_OUT)/cones.tcl flow/config.mk \
                 $(RESEND_DIR)/eco_resend.tcl $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl fastroute.tcl)
RESEND_KEY     = $(RESEND_OUT)/eco.key

# The key is written by eco-resend-run, as for the release 1.0 ECO
eco-resend: eco eco-resend-cones
	set -o pipefail; \
	key=$$( { sha256sum $(RESEND_INPUTS) | cut -d' ' -f1 && \
	          echo $(ECO_CORNERS) $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(FLOW_CORES); \
	        } | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -s $(RESEND_KEY) ] && [ "$$(cat $(RESEND_KEY))" = "$$key" ] && [ -s $(RESEND_OUT)/final.odb ]; then \
	  echo "ECO kept: inputs unchanged since the published result ($$key)"; \
	else \
	  $(MAKE) --no-print-directory eco-resend-run RESEND_NEW_KEY=$$key; \
	fi

eco-resend-run:
	rm -f $(RESEND_KEY)
	rm -rf $(RESEND_RESULTS) && mkdir -p $(RESEND_RESULTS)
	$(call resend_script,$(CURDIR)/flow/scripts/eco_timing.tcl,eco_timing_before,XPIC_ECO_DB=$(FLOW_OUT)/final.odb XPIC_ECO_LABEL=before)
	$(call resend_script,$(RESEND_DIR)/eco_resend.tcl,eco_resend,XPIC_RESEND_DB=$(FLOW_OUT)/final.odb \
	  XPIC_RESEND_CONES=$(RESEND_OUT)/cones.tcl XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN))
	cp $(FLOW_OUT)/final.sdc $(RESEND_RESULTS)/6_1_fill.sdc
	cp $(FLOW_OUT)/final.sdc $(RESEND_RESULTS)/6_final.sdc
	$(RESEND_ORFS) do-6_report
	$(RESEND_ORFS) do-gds
	$(call resend_script,$(CURDIR)/flow/scripts/eco_timing.tcl,eco_timing_after,XPIC_ECO_DB=$(RESEND_RESULTS)/6_final.odb XPIC_ECO_LABEL=after)
	cat $(RESEND_REPORTS)/eco_before_func.txt $(RESEND_REPORTS)/eco_after_func.txt > $(RESEND_OUT)/eco_timing.txt
	cp $(RESEND_RESULTS)/6_final.odb $(RESEND_OUT)/final.odb
	cp $(RESEND_RESULTS)/6_final.gds $(RESEND_OUT)/final.gds
	cp $(RESEND_RESULTS)/6_final.v   $(RESEND_OUT)/final.v
	cp $(RESEND_RESULTS)/6_final.sdc $(RESEND_OUT)/final.sdc
	$(if $(RESEND_NEW_KEY),echo $(RESEND_NEW_KEY) > $(RESEND_KEY))

# Layout pictures of the ECO database, its cells marked
eco-resend-image:
	$(call resend_script,$(RESEND_DIR)/save_image.tcl,save_image,)
	cp $(RESEND_REPORTS)/xpic_rls_resend.png $(RESEND_REPORTS)/xpic_rls_resend_patch.png $(RESEND_OUT)/
