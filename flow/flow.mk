# ============================================================================
# flow.mk : ORFS stages of xpic_rls, included from the top Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Work areas and ORFS calls
# ----------------------------------------------------------------------------
FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_VARIANT  ?= base
FLOW_CORES    ?= 4
FLOW_OUT      ?= $(CURDIR)/build/xpic_rls
# ORFS settings of the design, and every file they read, for stage keys
FLOW_CONFIG   ?= $(CURDIR)/flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
FLOW_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

# publish SOURCE, TARGET: copy a result only when its content changed, and
# by rename, so that a check reading the published file while a later make
# passes this stage again never sees it rewritten
publish = cmp -s $(1) $(2) || { cp $(1) $(2).part && mv $(2).part $(2); }

# Project Tcl stage on the variant's results, logged beside the ORFS logs
flow_script = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) $(2)

# The ECO writes a variant of its own, which the ORFS finishing steps read
ECO_VARIANT           ?= $(FLOW_VARIANT)_eco
ECO_RESULTS            = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(ECO_VARIANT)
ECO_REPORTS            = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(ECO_VARIANT)
ECO_ROUTE_ITERATIONS  ?= 64
# Sign-off times typical too, so the ECO repairs it with the other corners
ECO_CORNERS           ?= slow typ fast
# Rerouted nets can break the antenna rule again. Run z's first ECO left one
# net at a ratio of 228 after a single round, against 200.
ECO_ANTENNA_ROUNDS    ?= 3
# New and rerouted nets are estimated in the ECO session. Run x's ECO read
# +0.030 ns of hold where sign-off's extraction read -0.004 ns, so the ECO
# repairs hold to a wider margin than the flow's 0.03 ns.
ECO_HOLD_MARGIN       ?= 0.06
# For the same reason setup is repaired to a margin. Run z's first ECO read
# +0.01 ns after its repair, and -0.070 ns once its routes were extracted.
ECO_SETUP_MARGIN      ?= 0.10

# The do- goals of ORFS skip their prerequisites, and one sub-make with two
# of them runs both at once under a parallel parent. Each goal that reads
# another's output is therefore called in a sub-make of its own (do-gds
# merges the 6_final.def that do-6_report writes).
ECO_ORFS   = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(FLOW_CONFIG) \
             WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES)
eco_script = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
             CORNERS="$(ECO_CORNERS)" $(3)

.PHONY: synth floorplan place place-timing place-image place-checks cts grt route finish eco eco-run final \
        final-image flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	$(ORFS) synth
	mkdir -p $(FLOW_OUT)
	$(call publish,$(FLOW_RESULTS)/1_2_yosys.v,$(FLOW_OUT)/synth.v)

# The macro placer finds every macro fixed by floorplan.tcl and skips them.
floorplan: synth
	$(ORFS) floorplan

# Global and detailed placement, then the checks that CI relies on. A failed
# check stops here, before the database is published.
place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-checks
	$(call publish,$(FLOW_RESULTS)/3_place.odb,$(FLOW_OUT)/placed.odb)
	$(call publish,$(FLOW_RESULTS)/3_place.sdc,$(FLOW_OUT)/placed.sdc)

place-checks:
	$(call flow_script,check_placed)
	$(call flow_script,check_floorplan)
	mkdir -p $(FLOW_OUT)
	grep -h -E '^  (PASS|FAIL|INFO|UNMET)' $(FLOW_LOGS)/check_placed.log $(FLOW_LOGS)/check_floorplan.log \
	  > $(FLOW_OUT)/placed_checks.txt
	grep -h '^Scan chain' $(FLOW_LOGS)/3_3_place_gp.log > $(FLOW_OUT)/placed_chains.txt

# Clock trunk and tree, then repair with the constraints read again
cts: place
	$(ORFS) cts

# Global routing with its repair and SRAM edge diodes, then the check that
# no signal net crosses an SRAM
grt: cts
	$(ORFS) grt
	$(call flow_script,check_global_route)

# Detailed routing and filler cells
route: grt
	$(ORFS) route

# Metal fill, final report and GDS of the routed design, the ECO's input
finish: route
	$(ORFS) finish

# Timing repair on extracted parasitics, incremental routing and fill, then
# the ORFS final report and GDS of the ECO's variant, published for sign-off.
# The routed SDC goes with it unchanged. The stage is kept when the routed
# database, the ECO's scripts and settings and the thread count hash as they
# did for the published result, since its own commands have no make targets.
# A release with a stage of its own between routing and the ECO names that
# stage and its results folder.
ECO_SOURCE       ?= $(FLOW_RESULTS)
ECO_SOURCE_STAGE ?= finish
ECO_INPUTS = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(FLOW_CONFIG_FILES) \
             $(addprefix flow/scripts/,eco.tcl eco_timing.tcl parasitics.tcl fastroute.tcl)
# A release with a later step of its own publishes the ECO elsewhere
ECO_OUT   ?= $(FLOW_OUT)
ECO_KEY    = $(ECO_OUT)/eco.key

# A recipe line that calls $(MAKE) runs even under make -n, so this one only
# computes the key, and eco-run removes and writes the key file in lines of
# its own. A missing input stops it (pipefail).
eco: $(ECO_SOURCE_STAGE)
	set -o pipefail; \
	key=$$( { sha256sum $(ECO_INPUTS) | cut -d' ' -f1 && \
	          echo $(ECO_CORNERS) $(ECO_ROUTE_ITERATIONS) $(ECO_ANTENNA_ROUNDS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(FLOW_CORES); \
	        } | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -s $(ECO_KEY) ] && [ "$$(cat $(ECO_KEY))" = "$$key" ] && [ -s $(ECO_OUT)/final.odb ]; then \
	  echo "ECO kept: inputs unchanged since the published result ($$key)"; \
	else \
	  $(MAKE) --no-print-directory eco-run ECO_NEW_KEY=$$key; \
	fi

eco-run:
	rm -f $(ECO_KEY)
	mkdir -p $(ECO_RESULTS) $(ECO_OUT)
	$(call eco_script,eco_timing,eco_timing_before,XPIC_ECO_DB=$(ECO_SOURCE)/6_final.odb XPIC_ECO_LABEL=before)
	$(call eco_script,eco,eco,XPIC_ECO_SOURCE=$(ECO_SOURCE) \
	  XPIC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) XPIC_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN))
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	$(call eco_script,eco_timing,eco_timing_after,XPIC_ECO_DB=$(ECO_RESULTS)/6_final.odb XPIC_ECO_LABEL=after)
	cat $(ECO_REPORTS)/eco_before_func.txt $(ECO_REPORTS)/eco_after_func.txt > $(ECO_OUT)/eco_timing.txt
	cp $(ECO_REPORTS)/eco_hold_clocks.txt $(ECO_OUT)/eco_hold_clocks.txt
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	cp $(ECO_RESULTS)/6_final.v   $(ECO_OUT)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_OUT)/final.sdc
	$(if $(ECO_NEW_KEY),echo $(ECO_NEW_KEY) > $(ECO_KEY))

# The published layout is the ECO's
final: eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Setup and hold at slow in func after global and after detailed placement
place-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing_3_3_place_gp XPIC_STAGE=3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_timing_3_place XPIC_STAGE=3_place
	mkdir -p $(FLOW_OUT)
	head -n 11 $(FLOW_REPORTS)/xpic_3_place_func_slow_paths.txt > $(FLOW_OUT)/placed_paths.txt
	grep -h -E '^(Timing of|wns|tns|worst)' $(FLOW_LOGS)/report_timing_3_3_place_gp.log \
	  $(FLOW_LOGS)/report_timing_3_place.log > $(FLOW_OUT)/placed_timing.txt

place-image:
	$(call flow_script,save_image)
	mkdir -p $(FLOW_OUT)
	cp $(FLOW_REPORTS)/xpic_rls_3_place.png $(FLOW_OUT)/placed.png

final-image:
	$(call flow_script,save_image,XPIC_STAGE=6_final)
	mkdir -p $(FLOW_OUT)
	cp $(FLOW_REPORTS)/xpic_rls_6_final.png $(FLOW_OUT)/final.png

flow-clean:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)
