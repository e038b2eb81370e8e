# ============================================================================
# eco.mk : release 1.4 as a metal-only ECO on release 1.3
# ============================================================================

FREEZE_DIR ?= $(CURDIR)/eco/freeze
FREEZE_OUT ?= $(CURDIR)/build/xpic_rls_freeze
FREEZE_CORES ?= 4

# The ECO writes the ORFS variant freeze with the release 1.3 settings, and
# its own files to build/xpic_rls_freeze/eco.
FREEZE_ECO_VARIANT  = freeze
FREEZE_ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FREEZE_ECO_VARIANT)
FREEZE_ECO_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(FREEZE_ECO_VARIANT)
FREEZE_ECO_WORK     = $(FREEZE_OUT)/eco
FREEZE_ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SPARE_DIR)/config.mk \
                      WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FREEZE_ECO_VARIANT) NUM_CORES=$(FREEZE_CORES)
freeze_eco_script   = $(FREEZE_ECO_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3)

# Base layers, TopVia1 and TopMetal1 stay as release 1.3 has them, so new
# wires are held to Metal2 to Metal5, and the masks from Metal1 to Metal5
# with their vias may change.
FREEZE_HELD_LAYERS  = TopVia1 TopMetal1
FREEZE_ROUTE_LAYERS = Metal2-Metal5
FREEZE_MAY_DIFFER   = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
# Each round routes the changed nets and the held nets that blocked them in
# the rounds before. The last round gets the full iteration count.
FREEZE_ROUTE_ROUNDS ?= 4
# Held nets within this margin (um) of a changed net's pins are checked by
# the router as FIXED nets, the rest are special.
FREEZE_WINDOW_MARGIN ?= 20
FREEZE_ROUTE_ITERATIONS ?= 10
FREEZE_ROUTE_LAST_ITERATIONS ?= 64

FREEZE_CELL_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FREEZE_MACRO_LIBS = $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
FREEZE_LAYER_PROPERTIES = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
FREEZE_PATCHED   = $(FREEZE_ECO_RESULTS)/freeze_patched
FREEZE_TIMING    ?= $(CURDIR)/flow/scripts/eco_timing.tcl

.PHONY: freeze-eco freeze-eco-run freeze-final freeze-image

# ----------------------------------------------------------------------------
# ECO on the release 1.3 layout
# ----------------------------------------------------------------------------
# The stage is kept when the release 1.3 layout, both syntheses, the scripts,
# the settings and the thread count hash as they did for the published
# result. The key is written by lines without a sub-make, so make -n leaves
# it alone.
FREEZE_ECO_INPUTS = $(SPARE_OUT)/final.odb $(SPARE_OUT)/final.sdc $(SPARE_OUT)/final.gds \
                    $(SPARE_OUT)/synth.v $(FREEZE_OUT)/synth.v $(SPARE_SETTINGS) \
                    $(addprefix $(FREEZE_DIR)/,eco.mk dump_layout.tcl spare_map.py eco_freeze.tcl \
                      route_held.tcl splice_wires.tcl patch_timing.tcl mask_diff.py) \
                    eco/resend/netlist_json.tcl $(addprefix flow/scripts/,eco_timing.tcl parasitics.tcl)
FREEZE_ECO_KEY    = $(FREEZE_OUT)/eco.key

freeze-eco: spare-layout freeze-synth
	set -o pipefail; \
	{ sha256sum $(FREEZE_ECO_INPUTS) | cut -d' ' -f1 && \
	  echo $(ECO_CORNERS) $(FREEZE_ROUTE_ROUNDS) $(FREEZE_ROUTE_ITERATIONS) $(FREEZE_ROUTE_LAST_ITERATIONS) \
	    $(FREEZE_WINDOW_MARGIN) $(FREEZE_CORES); \
	} | sha256sum | cut -d' ' -f1 > $(FREEZE_ECO_KEY).new
	if cmp -s $(FREEZE_ECO_KEY).new $(FREEZE_ECO_KEY) && [ -s $(FREEZE_OUT)/final.odb ]; then \
	  echo "ECO kept: inputs unchanged since the published result ($$(cat $(FREEZE_ECO_KEY)))"; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) freeze-eco-run; \
	fi
	mv $(FREEZE_ECO_KEY).new $(FREEZE_ECO_KEY)

freeze-eco-run:
	rm -f $(FREEZE_ECO_KEY)
	rm -rf $(FREEZE_ECO_RESULTS) $(FREEZE_ECO_WORK) && mkdir -p $(FREEZE_ECO_RESULTS) $(FREEZE_ECO_WORK)

# Netlists and the patch
	set -e; for side in base new; do \
	  netlist=$(SPARE_OUT)/synth.v; [ $$side = new ] && netlist=$(FREEZE_OUT)/synth.v; \
	  RESEND_NETLIST=$$netlist RESEND_JSON=$(FREEZE_ECO_WORK)/$$side.json RESEND_CELL_LIB=$(FREEZE_CELL_LIB) \
	  RESEND_MACRO_LIBS="$(FREEZE_MACRO_LIBS)" yosys -q -c eco/resend/netlist_json.tcl; \
	done
	$(call freeze_eco_script,$(FREEZE_DIR)/dump_layout.tcl,freeze_dump_layout,XPIC_FREEZE_DB=$(SPARE_OUT)/final.odb \
	  XPIC_FREEZE_LAYOUT=$(FREEZE_ECO_WORK)/layout.tsv XPIC_FREEZE_HELD_LAYERS="$(FREEZE_HELD_LAYERS)")
	changed=$$(for file in $(SPARE_SRC)/rtl/*.sv $(SPARE_SRC)/rtl/ihp/*.sv; do \
	  cmp -s $$file $(FREEZE_SRC)/$${file#$(SPARE_SRC)/} || basename $$file .sv; done | tr '\n' ' '); \
	echo "Modules with changed RTL: $$changed"; \
	$(PYTHON) $(FREEZE_DIR)/spare_map.py --liberty $(FREEZE_CELL_LIB) --layout $(FREEZE_ECO_WORK)/layout.tsv \
	  --base $(FREEZE_ECO_WORK)/base.json --synth $(FREEZE_ECO_WORK)/new.json --changed-modules "$$changed" \
	  --work $(FREEZE_ECO_WORK)/map --out $(FREEZE_ECO_WORK)/patch.tcl --report $(FREEZE_OUT)/eco_patch.txt

# Timing of release 1.3 in both modes, of the whole block and of the
# registers that the patch will touch
	rm -f $(FREEZE_OUT)/eco_patch_timing.txt
	set -e; for mode in func shift; do \
	  $(call freeze_eco_script,$(FREEZE_TIMING),eco_timing_before_$$mode,CORNERS="$(ECO_CORNERS)" \
	    XPIC_ECO_DB=$(SPARE_OUT)/final.odb XPIC_ECO_LABEL=before XPIC_MODE=$$mode); \
	  $(call freeze_eco_script,$(FREEZE_DIR)/patch_timing.tcl,patch_timing_before_$$mode,CORNERS="$(ECO_CORNERS)" \
	    XPIC_ECO_DB=$(SPARE_OUT)/final.odb XPIC_ECO_LABEL=before XPIC_MODE=$$mode \
	    XPIC_FREEZE_PATCH=$(FREEZE_ECO_WORK)/patch.tcl XPIC_FREEZE_PATCH_TIMING=$(FREEZE_OUT)/eco_patch_timing.txt); \
	done

# Patch, routing of the changed nets with the held nets special, and splice
	$(call freeze_eco_script,$(FREEZE_DIR)/eco_freeze.tcl,eco_freeze,XPIC_FREEZE_BASE=$(SPARE_OUT)/final.odb \
	  XPIC_FREEZE_PATCH=$(FREEZE_ECO_WORK)/patch.tcl XPIC_FREEZE_HELD_LAYERS="$(FREEZE_HELD_LAYERS)" \
	  XPIC_FREEZE_NETS=$(FREEZE_ECO_WORK)/changed_nets.txt XPIC_FREEZE_PATCHED=$(FREEZE_PATCHED))
	: > $(FREEZE_ECO_WORK)/released_nets.txt
	set -e; for round in $$(seq 1 $(FREEZE_ROUTE_ROUNDS)); do \
	  iterations=$(FREEZE_ROUTE_ITERATIONS); [ $$round = $(FREEZE_ROUTE_ROUNDS) ] && iterations=$(FREEZE_ROUTE_LAST_ITERATIONS); \
	  $(call freeze_eco_script,$(FREEZE_DIR)/route_held.tcl,freeze_route_$$round,XPIC_FREEZE_PATCHED=$(FREEZE_PATCHED) \
	    XPIC_FREEZE_NETS=$(FREEZE_ECO_WORK)/changed_nets.txt XPIC_FREEZE_WIRES=$(FREEZE_ECO_WORK)/wires.tcl \
	    XPIC_FREEZE_RELEASED=$(FREEZE_ECO_WORK)/released_nets.txt XPIC_FREEZE_ROUTE_STATUS=$(FREEZE_ECO_WORK)/route_status \
	    XPIC_FREEZE_HELD_LAYERS="$(FREEZE_HELD_LAYERS)" XPIC_FREEZE_ROUTE_LAYERS=$(FREEZE_ROUTE_LAYERS) \
	    XPIC_FREEZE_WINDOW_MARGIN=$(FREEZE_WINDOW_MARGIN) XPIC_FREEZE_ROUND=$$round \
	    XPIC_FREEZE_ROUTE_ITERATIONS=$$iterations); \
	  grep -qx done $(FREEZE_ECO_WORK)/route_status && break; \
	done; \
	grep -qx done $(FREEZE_ECO_WORK)/route_status || { echo "ECO: routing not clean after $(FREEZE_ROUTE_ROUNDS) rounds"; exit 1; }
	$(call freeze_eco_script,$(FREEZE_DIR)/splice_wires.tcl,freeze_splice,XPIC_FREEZE_PATCHED=$(FREEZE_PATCHED) \
	  XPIC_FREEZE_WIRES=$(FREEZE_ECO_WORK)/wires.tcl XPIC_FREEZE_RELEASED=$(FREEZE_ECO_WORK)/released_nets.txt \
	  XPIC_FREEZE_HELD_LAYERS="$(FREEZE_HELD_LAYERS)")

# Final report and GDS, as for every ECO variant
	cp $(SPARE_OUT)/final.sdc $(FREEZE_ECO_RESULTS)/6_1_fill.sdc
	cp $(SPARE_OUT)/final.sdc $(FREEZE_ECO_RESULTS)/6_final.sdc
	$(FREEZE_ECO_ORFS) do-6_report
	$(FREEZE_ECO_ORFS) do-gds

# Timing of release 1.4 in both modes, and the masks that differ
	set -e; for mode in func shift; do \
	  $(call freeze_eco_script,$(FREEZE_TIMING),eco_timing_after_$$mode,CORNERS="$(ECO_CORNERS)" \
	    XPIC_ECO_DB=$(FREEZE_ECO_RESULTS)/6_final.odb XPIC_ECO_LABEL=after XPIC_MODE=$$mode); \
	  $(call freeze_eco_script,$(FREEZE_DIR)/patch_timing.tcl,patch_timing_after_$$mode,CORNERS="$(ECO_CORNERS)" \
	    XPIC_ECO_DB=$(FREEZE_ECO_RESULTS)/6_final.odb XPIC_ECO_LABEL=after XPIC_MODE=$$mode \
	    XPIC_FREEZE_PATCH=$(FREEZE_ECO_WORK)/patch.tcl XPIC_FREEZE_PATCH_TIMING=$(FREEZE_OUT)/eco_patch_timing.txt); \
	done
	for label in before_func before_shift after_func after_shift; do \
	  echo "# $$label"; cat $(FREEZE_ECO_REPORTS)/eco_$$label.txt; \
	done > $(FREEZE_OUT)/eco_timing.txt
	$${PYTHON_EXE:-python3} $(FREEZE_DIR)/mask_diff.py $(SPARE_OUT)/final.gds $(FREEZE_ECO_RESULTS)/6_final.gds \
	  --layers $(FREEZE_LAYER_PROPERTIES) --may-differ "$(FREEZE_MAY_DIFFER)" --threads $(FREEZE_CORES) \
	  --out $(FREEZE_OUT)/eco_masks.txt
	cat $(FREEZE_ECO_WORK)/changed_nets.txt $(FREEZE_ECO_WORK)/released_nets.txt > $(FREEZE_OUT)/eco_nets.txt
	$(call publish,$(FREEZE_ECO_RESULTS)/6_final.odb,$(FREEZE_OUT)/final.odb)
	$(call publish,$(FREEZE_ECO_RESULTS)/6_final.gds,$(FREEZE_OUT)/final.gds)
	$(call publish,$(FREEZE_ECO_RESULTS)/6_final.v,$(FREEZE_OUT)/final.v)
	$(call publish,$(FREEZE_ECO_RESULTS)/6_final.sdc,$(FREEZE_OUT)/final.sdc)

# The published layout of release 1.4
freeze-final: freeze-eco

# Layout picture with the used spares, the changed registers and the
# rerouted nets marked, and a window round the patch
freeze-image:
	$(call freeze_eco_script,$(FREEZE_DIR)/patch_image.tcl,freeze_image,XPIC_FREEZE_PATCH=$(FREEZE_ECO_WORK)/patch.tcl \
	  XPIC_FREEZE_NETS=$(FREEZE_ECO_WORK)/changed_nets.txt)
	cp $(FREEZE_ECO_REPORTS)/xpic_rls_freeze.png $(FREEZE_ECO_REPORTS)/xpic_rls_freeze_patch.png $(FREEZE_OUT)/
