# ============================================================================
# checks.mk : own sign-off checks and hand-off views
# ============================================================================

FLOW_VARIANT    ?= base
CHECKS_WORK     ?= $(CURDIR)/build/checks
FINAL_ODB       ?= $(CURDIR)/build/xpic_rls/final.odb
FINAL_GDS       ?= $(CURDIR)/build/xpic_rls/final.gds
# Starting utilization is judged as the floorplan was sized: on the
# synthesized netlist, before scan flops replace the plain ones.
FLOORPLAN_ODB   ?= $(CURDIR)/build/flow/results/ihp-sg13g2/xpic_rls/$(FLOW_VARIANT)/2_1_floorplan.odb
OWN_CHECKS      ?= $(CURDIR)/build/xpic_rls/own_checks.txt
OPENROAD_BATCH  ?= openroad -exit -no_init -no_splash -threads 4
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
# Folder holding rtl/, tb/ and tests/, relative to the project root. Empty
# for the committed sources, the patched copy for an ECO.
SOURCE_DIR      ?=
DESIGN_JSON     ?= design.json

.PHONY: handoff handoff-check handoff-commit handoff-selftest views own-checks \
        own-check-clock_tree own-check-outline own-check-topmetal2 own-check-vectoring_cycles

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF_DIR      ?= $(CURDIR)/build/handoff
HANDOFF_OPENROAD ?= openroad -exit -no_init -no_splash -threads 3
HANDOFF_MODELS   := func_slow func_typ func_fast shift_slow shift_fast
HANDOFF_VIEWS    := xpic_rls.gds xpic_rls.lef xpic_rls.v \
                    $(foreach model,$(HANDOFF_MODELS),xpic_rls_$(model).lib) \
                    xpic_rls_slow.spef xpic_rls_typ.spef xpic_rls_fast.spef \
                    xpic_rls_func.sdc xpic_rls_shift.sdc
VIEWS_DIR        ?= $(HANDOFF_DIR)
COMMITTED_VIEWS  ?= views
PIN_ORDER_DOC    ?= doc/pin_order.inc

# handoff_session LOG, VARIABLES: one openroad session of write_views.tcl
handoff_session = VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(HANDOFF_DIR) $(2) \
  $(HANDOFF_OPENROAD) scripts/write_views.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }

# Every timing view is written in a session of its own. With two corners
# loaded, the fast view would take the slow corner's clock-to-output.
handoff:
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_session,parasitics,VIEWS_STEP=parasitics)
	$(call handoff_session,abstract,VIEWS_STEP=abstract)
	set -e; for model in $(HANDOFF_MODELS); do \
	  $(call handoff_session,$$model,VIEWS_STEP=model VIEWS_MODE=$${model%_*} VIEWS_CORNER=$${model#*_}); \
	done
	cp $(FINAL_GDS) $(HANDOFF_DIR)/xpic_rls.gds
	PINS_ODB=$(FINAL_ODB) PINS_OUT=$(HANDOFF_DIR)/xpic_rls_pins.rst \
	  $(HANDOFF_OPENROAD) scripts/write_pin_order.tcl > $(HANDOFF_DIR)/logs/pins.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(HANDOFF_DIR)/logs/pins.log; exit $$status
	$(MAKE) --no-print-directory handoff-check

# Each view read back on its own
handoff-check:
	status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  log=$(HANDOFF_DIR)/logs/check_$$view.log; \
	  if [ "$${view##*.}" = gds ]; then \
	    $(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(HANDOFF_DIR)/$$view > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $$log | sed "s/^\(PASS\|FAIL\) /\1  $$view  /"; \
	  else \
	    CHECK_VIEW=$(HANDOFF_DIR)/$$view CHECK_ODB=$(FINAL_ODB) \
	      $(HANDOFF_OPENROAD) scripts/check_views.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL  $$view  no result, see $$log"; status=1; }; \
	  fi; \
	done; \
	exit $$status

# Copies of the LEF, Liberty and pin order that the repository keeps
handoff-commit:
	set -e; for view in xpic_rls.lef $(foreach model,$(HANDOFF_MODELS),xpic_rls_$(model).lib); do \
	  test -s $(HANDOFF_DIR)/$$view; cp $(HANDOFF_DIR)/$$view $(COMMITTED_VIEWS)/$$view; \
	done
	cp $(HANDOFF_DIR)/xpic_rls_pins.rst $(PIN_ORDER_DOC)

# The clock tree check reads the SPEF of the hand-off views.
views: handoff

# Bad views: a func model that lost one hold arc, a LEF without VSS, and a
# layout with tap_valid moved to the west edge. Each check must fail.
HANDOFF_SELFTEST = $(CHECKS_WORK)/handoff_selftest

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	sed '0,/timing_type : hold_rising;/{//d}' $(HANDOFF_DIR)/xpic_rls_func_slow.lib > $(HANDOFF_SELFTEST)/xpic_rls_func_slow.lib
	! CHECK_VIEW=$(HANDOFF_SELFTEST)/xpic_rls_func_slow.lib CHECK_ODB=$(FINAL_ODB) \
	  $(HANDOFF_OPENROAD) scripts/check_views.tcl > $(HANDOFF_SELFTEST)/liberty.log 2>&1
	grep -E '^FAIL +xpic_rls_func_slow.lib .*hold 185.* 1 ports wrong' $(HANDOFF_SELFTEST)/liberty.log
	sed '/PIN VSS/,/END VSS/d' $(HANDOFF_DIR)/xpic_rls.lef > $(HANDOFF_SELFTEST)/xpic_rls.lef
	! CHECK_VIEW=$(HANDOFF_SELFTEST)/xpic_rls.lef CHECK_ODB=$(FINAL_ODB) \
	  $(HANDOFF_OPENROAD) scripts/check_views.tcl > $(HANDOFF_SELFTEST)/lef.log 2>&1
	grep -E '^FAIL +xpic_rls.lef +VSS pin: none' $(HANDOFF_SELFTEST)/lef.log
	printf '%s\n' "read_db $(FINAL_ODB)" \
	  "place_pin -pin_name tap_valid -layer Metal3 -location {0 700} -pin_size {0.72 0.2} -force_to_die_boundary" \
	  "write_db $(HANDOFF_SELFTEST)/moved.odb" > $(HANDOFF_SELFTEST)/moved.tcl
	$(HANDOFF_OPENROAD) $(HANDOFF_SELFTEST)/moved.tcl > $(HANDOFF_SELFTEST)/moved.log 2>&1
	! PINS_ODB=$(HANDOFF_SELFTEST)/moved.odb PINS_OUT=$(HANDOFF_SELFTEST)/pins.rst \
	  $(HANDOFF_OPENROAD) scripts/write_pin_order.tcl > $(HANDOFF_SELFTEST)/pins.log 2>&1
	grep -E '^FAIL +pin order +tap_valid is on the west edge' $(HANDOFF_SELFTEST)/pins.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
own-check-clock_tree:
	CLOCK_CHECK_ODB=$(FINAL_ODB) CLOCK_CHECK_SPEF_DIR=$(VIEWS_DIR) \
	  $(OPENROAD_BATCH) scripts/check_clock_tree.tcl

own-check-outline:
	OUTLINE_CHECK_ODB=$(FLOORPLAN_ODB) $(OPENROAD_BATCH) scripts/check_outline.tcl

own-check-topmetal2:
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(FINAL_GDS)

own-check-vectoring_cycles:
	SOURCE_DIR=$(SOURCE_DIR) BUILD_DIR=$(CHECKS_WORK)/vectoring bash scripts/check_vectoring_cycles.sh

# The views come first, so that the clock tree is timed on their SPEF. Every
# check then runs, and the target fails after the summary if one failed.
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_CHECK_TARGETS ?= views own-check-clock_tree own-check-outline own-check-topmetal2 own-check-vectoring_cycles
OWN_CHECK_LINES   ?= ^ *(PASS|FAIL|NOTE|INFO|view) |^Error

# A recipe line that calls $(MAKE) runs even under make -n, and this one would
# write a summary of checks that never ran, so make -n only names the checks.
own-checks:
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
	@echo "own-checks: $(OWN_CHECK_TARGETS)"
else
	mkdir -p $(CHECKS_WORK) $(dir $(OWN_CHECKS))
	status=0; echo "Own checks of $(FINAL_ODB), written by make own-checks (signoff/checks.mk)" > $(OWN_CHECKS); \
	for check in $(OWN_CHECK_TARGETS); do \
	  name=$${check#own-check-}; log=$(CHECKS_WORK)/$$name.log; \
	  if $(OWN_MAKE) $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-18s %s  (%s)\n' $$name $$verdict $$log >> $(OWN_CHECKS); \
	  grep -E '$(OWN_CHECK_LINES)' $$log | sed 's/^/    /' >> $(OWN_CHECKS); \
	done; \
	cat $(OWN_CHECKS); exit $$status
endif
