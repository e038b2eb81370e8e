# ============================================================================
# checks.mk : release 1.5 hand-off views, own checks and sign-off
# ============================================================================

FAST_BUILD      := build/xpic_rls_fast
FAST_HANDOFF    := $(CURDIR)/build/handoff_fast
FAST_WORK       := $(CURDIR)/build/checks_fast
FAST_REF        := build/ref_fast
FAST_SCAN       := build/scan_fast
FAST_OWN_CHECKS := $(CURDIR)/$(FAST_BUILD)/own_checks.txt

# The core period is read from the layout's own settings, so that the views
# and checks cannot drift from the period that the layout was built at.
FAST_PERIOD := $(shell sed -nE 's/^export +XPIC_CORE_PERIOD *= *([0-9.]+).*/\1/p' fast/config.mk)

.PHONY: fast-signoff-steps fast-signoff-run fast-handoff fast-handoff-commit fast-pin-order \
        fast-view-period fast-own-checks fast-scan-check fast-ref-checks fast-clock-tree fast-outline \
        fast-topmetal2 fast-vectoring-cycles fast-reset-x fast-ref-synth fast-ref-bench fast-ref-traces \
        fast-ref-wrappers fast-memory-map fast-ref-memory-map fast-groups

# ----------------------------------------------------------------------------
# Own checks of release 1.3 on the release 1.5 database and sources
# ----------------------------------------------------------------------------
# Release 1.5 is a new layout with the release 1.3 settings: 48 spare groups
# placed at floorplan, whose 96 flops stay off the chains while their clock
# and reset sit on their group's tie cell, and no new clock sinks. The
# outline check reads the release 1.5 floorplan.
FAST_CHECK_TARGETS := views fast-view-period fast-pin-order own-check-clock_tree own-check-outline \
                      own-check-topmetal2 own-check-vectoring_cycles scan-check fast-groups ref-wrappers \
                      reset-x ref-bench ref-traces fast-ref-memory-map fast-output-traces
FAST_CHECK_LINES   := ^ *(PASS|FAIL|NOTE|INFO|view) |^Error|^(SCAN|TRACES|WRAPPERS|RESET_X|MEMORY MAP|OUTPUTS|SPARE CHECK) |^Scan trace|\*\*\* No rule

# XPIC_CORE_PERIOD reaches the constraint files that the views and the clock
# tree check read. Without it they would be timed at the 8.51 ns default.
FAST_VARIABLES = \
  XPIC_CORE_PERIOD=$(FAST_PERIOD) \
  FINAL_ODB=$(CURDIR)/$(FAST_BUILD)/final.odb \
  FINAL_GDS=$(CURDIR)/$(FAST_BUILD)/final.gds \
  FLOORPLAN_ODB=$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/fast/2_1_floorplan.odb \
  HANDOFF_DIR=$(FAST_HANDOFF) \
  VIEWS_DIR=$(FAST_HANDOFF) \
  COMMITTED_VIEWS=views/fast \
  PIN_ORDER_DOC=views/fast/xpic_rls_pins.rst \
  CHECKS_WORK=$(FAST_WORK) \
  OWN_CHECKS=$(FAST_OWN_CHECKS) \
  OWN_CHECK_TARGETS="$(FAST_CHECK_TARGETS)" \
  OWN_CHECK_LINES="$(FAST_CHECK_LINES)" \
  SOURCE_DIR=$(FAST_BUILD)/src \
  DESIGN_JSON=fast/design.json \
  VECTORING_EXTRA_FILES="$(FAST_BUILD)/src/rtl/ihp/xpic_clock_gate.sv $(FAST_BUILD)/src/tb/unit/sg13g2_slgcp_1_model.sv" \
  SCAN_CHECK_NETLIST=$(FAST_BUILD)/final.v \
  SCAN_CHECK_WORK=$(FAST_SCAN) \
  SCAN_EXEMPT="spare_*" \
  RESET_X_KIT_CELLS="sg13g2_tiehi sg13g2_tielo" \
  REF_BUILD=$(FAST_REF) \
  REF_IHP_NETLIST=$(FAST_BUILD)/synth.v \
  REF_IHP_FALLBACK=

FAST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_VARIABLES)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
fast-handoff:
	$(FAST_MAKE) handoff
	$(MAKE) --no-print-directory fast-view-period
	$(MAKE) --no-print-directory fast-pin-order

fast-handoff-commit:
	mkdir -p views/fast
	$(FAST_MAKE) handoff-commit

# The pin order of release 1.5 must equal the published one of release 1.0.
fast-pin-order:
	$(MAKE) --no-print-directory resend-pin-order RESEND_PINS=$(FAST_HANDOFF)/xpic_rls_pins.rst

# The functional SDC of the views must carry the release 1.5 core period.
FAST_VIEW_SDC ?= $(FAST_HANDOFF)/xpic_rls_func.sdc

fast-view-period:
	@if [ -z "$(FAST_PERIOD)" ]; then echo "FAIL  clk_core period  no XPIC_CORE_PERIOD in fast/config.mk"; exit 1; fi; \
	period=$$(sed -nE 's/^create_clock -name clk_core -period ([0-9.]+) .*/\1/p' $(FAST_VIEW_SDC) 2> /dev/null); \
	if [ -z "$$period" ]; then \
	  echo "FAIL  clk_core period  no create_clock of clk_core in $(FAST_VIEW_SDC)"; exit 1; \
	elif awk -v view=$$period -v layout=$(FAST_PERIOD) 'BEGIN { exit !(view == layout) }'; then \
	  echo "PASS  clk_core period  $$period ns in $(notdir $(FAST_VIEW_SDC)), $(FAST_PERIOD) ns in fast/config.mk"; \
	else \
	  echo "FAIL  clk_core period  $$period ns in $(notdir $(FAST_VIEW_SDC)), $(FAST_PERIOD) ns in fast/config.mk"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
fast-groups:
	SPARE_CHECK_ODB=$(CURDIR)/$(FAST_BUILD)/final.odb SPARE_CHECK_GROUPS=$(SPARE_GROUPS) \
	  $(OPENROAD_BATCH) scripts/check_spares.tcl

# ----------------------------------------------------------------------------
# Memory and clock gate map
# ----------------------------------------------------------------------------
# The memories and gates of release 1.3, with the version field at 0x0105.
FAST_MAP_ARGS = --document doc/memory_map_fast.rst --command "make fast-memory-map" \
                --gates lp/clock_gates.tsv \
                --ihp $(CURDIR)/$(FAST_BUILD)/synth.v --sky130 $(abspath $(FAST_REF))/xpic_rls_sky130.v

fast-memory-map: fast-synth
	$(FAST_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py $(FAST_MAP_ARGS)

fast-ref-memory-map:
	$(FAST_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py --check $(FAST_MAP_ARGS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The bench of release 1.5 reads its vectors from its own copy of the
# sources, which is made first.
fast-own-checks: fast-sources
	$(FAST_MAKE) own-checks

fast-scan-check:
	$(FAST_MAKE) scan-check

# One sub-make each, since the bench and the trace comparison write the same
# cell models in their work folder
fast-ref-checks: fast-sources
	$(FAST_MAKE) ref-wrappers
	$(FAST_MAKE) reset-x
	$(FAST_MAKE) ref-bench
	$(FAST_MAKE) ref-traces
	$(FAST_MAKE) fast-ref-memory-map

# One check each, as the planted faults call them
fast-clock-tree:
	$(FAST_MAKE) own-check-clock_tree

fast-outline:
	$(FAST_MAKE) own-check-outline

fast-topmetal2:
	$(FAST_MAKE) own-check-topmetal2

fast-vectoring-cycles:
	$(FAST_MAKE) own-check-vectoring_cycles

fast-reset-x:
	$(FAST_MAKE) reset-x

fast-ref-synth:
	$(FAST_MAKE) ref-synth

fast-ref-bench:
	$(FAST_MAKE) ref-bench

fast-ref-traces:
	$(FAST_MAKE) ref-traces

fast-ref-wrappers:
	$(FAST_MAKE) ref-wrappers

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
fast-signoff-run:
	$(SIGNOFF) run $(FAST_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/fast

# The views, the sign-off run and every own check of the published layout.
# Each step runs even when an earlier one failed, and the target fails if
# any did.
fast-signoff-steps:
	status=0; \
	$(MAKE) --no-print-directory fast-handoff      || status=1; \
	$(MAKE) --no-print-directory fast-signoff-run  || status=1; \
	$(MAKE) --no-print-directory fast-own-checks   || status=1; \
	exit $$status
