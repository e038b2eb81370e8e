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
VIEWS_DIR       ?= $(CURDIR)/build/xpic_rls/views
OWN_CHECKS      ?= $(CURDIR)/build/xpic_rls/own_checks.txt
OPENROAD_BATCH  ?= openroad -exit -no_init -no_splash -threads 4
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEW_CORNERS    ?= slow fast typ

.PHONY: views own-checks \
        own-check-clock_tree own-check-outline own-check-topmetal2 own-check-vectoring_cycles

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One openroad session per corner, then the corner-free views, which read
# the slow corner's SPEF.
views:
	mkdir -p $(VIEWS_DIR) $(CHECKS_WORK)
	set -e; for corner in $(VIEW_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	    $(OPENROAD_BATCH) scripts/write_views.tcl > $(CHECKS_WORK)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECKS_WORK)/views_$$corner.log; exit 1; }; \
	  grep '^view ' $(CHECKS_WORK)/views_$$corner.log; \
	done
	VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(OPENROAD_BATCH) scripts/write_views.tcl > $(CHECKS_WORK)/views_common.log 2>&1 \
	  || { tail -n 20 $(CHECKS_WORK)/views_common.log; exit 1; }
	grep '^view ' $(CHECKS_WORK)/views_common.log
	cp $(FINAL_GDS) $(VIEWS_DIR)/xpic_rls.gds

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
	BUILD_DIR=$(CHECKS_WORK)/vectoring bash scripts/check_vectoring_cycles.sh

# The views come first, so that the clock tree is timed on their SPEF. Every
# check then runs, and the target fails after the summary if one failed.
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

own-checks:
	mkdir -p $(CHECKS_WORK) $(dir $(OWN_CHECKS))
	status=0; echo "Own checks of $(FINAL_ODB), written by make own-checks (signoff/checks.mk)" > $(OWN_CHECKS); \
	for check in views own-check-clock_tree own-check-outline own-check-topmetal2 own-check-vectoring_cycles; do \
	  name=$${check#own-check-}; log=$(CHECKS_WORK)/$$name.log; \
	  if $(OWN_MAKE) $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-18s %s  (%s)\n' $$name $$verdict $$log >> $(OWN_CHECKS); \
	  grep -E '^ *(PASS|FAIL|NOTE|INFO|view) |^Error' $$log | sed 's/^/    /' >> $(OWN_CHECKS); \
	done; \
	cat $(OWN_CHECKS); exit $$status
