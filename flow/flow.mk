# ============================================================================
# flow.mk : ORFS stages of xpic_rls, included from the top Makefile
# ============================================================================

FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_VARIANT  ?= base
FLOW_CORES    ?= 4
FLOW_OUT      ?= $(CURDIR)/build/xpic_rls
FLOW_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

# A Tcl stage of our own on the variant's results, logged beside ORFS's logs
flow_script = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) $(2)

.PHONY: synth floorplan place place-timing place-image place-checks cts grt route final final-image flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	$(ORFS) synth
	mkdir -p $(FLOW_OUT)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OUT)/synth.v

# The macro placer finds every macro fixed by floorplan.tcl and skips them.
floorplan: synth
	$(ORFS) floorplan

# Global and detailed placement, then the checks that CI relies on. A failed
# check stops here, before the database is published.
place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-checks
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_OUT)/placed.odb
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_OUT)/placed.sdc

place-checks:
	$(call flow_script,check_placed)
	$(call flow_script,check_floorplan)
	mkdir -p $(FLOW_OUT)
	grep -h -E '^  (PASS|FAIL|INFO)' $(FLOW_LOGS)/check_placed.log $(FLOW_LOGS)/check_floorplan.log \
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

# Detailed routing and fill
route: grt
	$(ORFS) route

# Metal fill, final report and GDS, published for sign-off
final: route
	$(ORFS) finish
	mkdir -p $(FLOW_OUT)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_OUT)/final.odb
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_OUT)/final.gds
	cp $(FLOW_RESULTS)/6_final.v   $(FLOW_OUT)/final.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_OUT)/final.sdc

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
