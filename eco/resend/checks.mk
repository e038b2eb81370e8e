# ============================================================================
# checks.mk : release 1.1 hand-off views, own checks and sign-off
# ============================================================================

RESEND_BUILD    := build/xpic_rls_resend
RESEND_HANDOFF  := $(CURDIR)/build/handoff_resend
RESEND_CONFIG   := signoff/xpic_rls_resend.toml
RESEND_WORK     := $(CURDIR)/build/checks_resend

.PHONY: signoff-resend resend-signoff-run resend-handoff resend-handoff-commit resend-pin-order \
        resend-pin-order-selftest resend-own-checks resend-scan-check resend-ref-checks \
        resend-clock-tree resend-outline resend-topmetal2 resend-vectoring-cycles resend-reset-x \
        resend-ref-synth resend-ref-bench resend-ref-traces resend-ref-wrappers resend-ref-memory-map

# ----------------------------------------------------------------------------
# Release 1.0 targets on the ECO database and the patched sources
# ----------------------------------------------------------------------------
# The outline check keeps reading the release 1.0 floorplan, since the ECO
# inherits its die and core. The frozen check of the sign-off run holds the
# ECO database to that outline. A missing ECO netlist fails the trace
# comparison instead of falling back to a stand-in synthesis.
RESEND_CHECK_TARGETS := views resend-pin-order own-check-clock_tree own-check-outline \
                        own-check-topmetal2 own-check-vectoring_cycles scan-check \
                        ref-wrappers reset-x ref-bench ref-traces ref-memory-map
RESEND_CHECK_LINES   := ^ *(PASS|FAIL|NOTE|INFO|view) |^Error|^(SCAN|TRACES|WRAPPERS|RESET_X|MEMORY MAP) |^Scan trace

RESEND_VARIABLES = \
  FINAL_ODB=$(CURDIR)/$(RESEND_BUILD)/final.odb \
  FINAL_GDS=$(CURDIR)/$(RESEND_BUILD)/final.gds \
  HANDOFF_DIR=$(RESEND_HANDOFF) \
  VIEWS_DIR=$(RESEND_HANDOFF) \
  COMMITTED_VIEWS=views/resend \
  PIN_ORDER_DOC=views/resend/xpic_rls_pins.rst \
  CHECKS_WORK=$(RESEND_WORK) \
  OWN_CHECKS=$(CURDIR)/$(RESEND_BUILD)/own_checks.txt \
  OWN_CHECK_TARGETS="$(RESEND_CHECK_TARGETS)" \
  OWN_CHECK_LINES="$(RESEND_CHECK_LINES)" \
  SOURCE_DIR=$(RESEND_BUILD)/src \
  DESIGN_JSON=eco/resend/design.json \
  SCAN_CHECK_NETLIST=$(RESEND_BUILD)/final.v \
  SCAN_CHECK_WORK=build/scan_resend \
  REF_BUILD=build/ref_resend \
  REF_IHP_NETLIST=$(RESEND_BUILD)/synth.v \
  REF_IHP_FALLBACK=

RESEND_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(RESEND_VARIABLES)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
resend-handoff:
	$(RESEND_MAKE) handoff
	$(MAKE) --no-print-directory resend-pin-order

resend-handoff-commit:
	$(RESEND_MAKE) handoff-commit

# The pin order of release 1.1 must equal the published one of release 1.0.
RESEND_PINS ?= $(RESEND_HANDOFF)/xpic_rls_pins.rst

resend-pin-order:
	@if [ ! -s $(RESEND_PINS) ]; then echo "FAIL  pin order  no $(RESEND_PINS)"; exit 1; fi; \
	pins=$$(grep -c '^[0-9]\+ \+``' $(RESEND_PINS)); \
	if diff doc/pin_order.inc $(RESEND_PINS) > $(RESEND_PINS:.rst=.diff); then \
	  echo "PASS  pin order  $$pins pins, equal to release 1.0 (doc/pin_order.inc)"; \
	else \
	  was=$$(grep -m 1 '^<' $(RESEND_PINS:.rst=.diff) | cut -c 3- | tr -s ' '); \
	  now=$$(grep -m 1 '^>' $(RESEND_PINS:.rst=.diff) | cut -c 3- | tr -s ' '); \
	  echo "FAIL  pin order  $$(grep -c '^>' $(RESEND_PINS:.rst=.diff)) lines differ from release 1.0, first '$$was' now '$$now'"; \
	  exit 1; \
	fi

# A copy of the ECO database with tap_valid moved up the east edge keeps its
# side, so only the comparison with release 1.0 can catch it.
RESEND_SELFTEST = $(RESEND_WORK)/pin_order_selftest

resend-pin-order-selftest:
	rm -rf $(RESEND_SELFTEST) && mkdir -p $(RESEND_SELFTEST)
	printf '%s\n' "read_db $(CURDIR)/$(RESEND_BUILD)/final.odb" \
	  'set block [ord::get_db_block]' \
	  'set east [expr {[[$$block getDieArea] xMax] / double([$$block getDbUnitsPerMicron])}]' \
	  'place_pin -pin_name tap_valid -layer Metal3 -location [list $$east 900] -pin_size {0.72 0.2} -force_to_die_boundary' \
	  "write_db $(RESEND_SELFTEST)/moved.odb" > $(RESEND_SELFTEST)/moved.tcl
	$(OPENROAD_BATCH) $(RESEND_SELFTEST)/moved.tcl > $(RESEND_SELFTEST)/moved.log 2>&1
	PINS_ODB=$(RESEND_SELFTEST)/moved.odb PINS_OUT=$(RESEND_SELFTEST)/pins.rst \
	  $(OPENROAD_BATCH) scripts/write_pin_order.tcl > $(RESEND_SELFTEST)/pins.log 2>&1
	grep -E '^PASS +pin order' $(RESEND_SELFTEST)/pins.log
	! $(MAKE) --no-print-directory resend-pin-order RESEND_PINS=$(RESEND_SELFTEST)/pins.rst > $(RESEND_SELFTEST)/compare.log 2>&1
	cat $(RESEND_SELFTEST)/compare.log
	grep -E '^FAIL +pin order .*tap_valid' $(RESEND_SELFTEST)/compare.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
resend-own-checks: eco-resend-sources
	$(RESEND_MAKE) own-checks

resend-scan-check:
	$(RESEND_MAKE) scan-check

resend-ref-checks: eco-resend-sources
	$(RESEND_MAKE) ref-checks

# One check each, as the planted faults call them
resend-clock-tree:
	$(RESEND_MAKE) own-check-clock_tree

resend-outline:
	$(RESEND_MAKE) own-check-outline

resend-topmetal2:
	$(RESEND_MAKE) own-check-topmetal2

resend-vectoring-cycles:
	$(RESEND_MAKE) own-check-vectoring_cycles

resend-reset-x:
	$(RESEND_MAKE) reset-x

resend-ref-synth:
	$(RESEND_MAKE) ref-synth

resend-ref-bench:
	$(RESEND_MAKE) ref-bench

resend-ref-traces:
	$(RESEND_MAKE) ref-traces

resend-ref-wrappers:
	$(RESEND_MAKE) ref-wrappers

resend-ref-memory-map:
	$(RESEND_MAKE) ref-memory-map

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
resend-signoff-run:
	$(SIGNOFF) run $(RESEND_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/resend

# The ECO database, its views, the sign-off run and every own check. Each
# step runs even when an earlier one failed, and the target fails if any did.
signoff-resend: eco-resend
	status=0; \
	$(MAKE) --no-print-directory resend-handoff      || status=1; \
	$(MAKE) --no-print-directory resend-signoff-run  || status=1; \
	$(MAKE) --no-print-directory resend-own-checks   || status=1; \
	exit $$status
