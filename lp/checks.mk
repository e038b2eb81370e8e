# ============================================================================
# checks.mk : release 1.2 hand-off views, own checks and sign-off
# ============================================================================

LP_BUILD    := build/xpic_rls_lp
LP_HANDOFF  := $(CURDIR)/build/handoff_lp
LP_WORK     := $(CURDIR)/build/checks_lp

.PHONY: signoff-lp lp-signoff-steps lp-signoff-run lp-handoff lp-handoff-commit lp-pin-order lp-own-checks \
        lp-scan-check lp-ref-checks lp-clock-tree lp-outline lp-topmetal2 lp-vectoring-cycles \
        lp-reset-x lp-ref-synth lp-ref-bench lp-ref-traces lp-ref-wrappers lp-memory-map \
        lp-ref-memory-map

# ----------------------------------------------------------------------------
# Release 1.0 targets on the release 1.2 database and sources
# ----------------------------------------------------------------------------
# Release 1.2 is laid out again from synthesis, so the outline check reads
# its own floorplan, and its vectoring unit holds clock gates, whose wrapper
# and cell model the vectoring cycles bench then needs. The output trace
# comparison against the 1.1 synthesis is make lp-output-traces
# (lp/traces.mk).
LP_CHECK_TARGETS := views lp-pin-order own-check-clock_tree own-check-outline own-check-topmetal2 \
                    own-check-vectoring_cycles scan-check ref-wrappers reset-x ref-bench ref-traces \
                    lp-ref-memory-map lp-output-traces
LP_CHECK_LINES   := ^ *(PASS|FAIL|NOTE|INFO|view) |^Error|^(SCAN|TRACES|WRAPPERS|RESET_X|MEMORY MAP|OUTPUTS) |^Scan trace|\*\*\* No rule

LP_VARIABLES = \
  FINAL_ODB=$(CURDIR)/$(LP_BUILD)/final.odb \
  FINAL_GDS=$(CURDIR)/$(LP_BUILD)/final.gds \
  FLOORPLAN_ODB=$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/lp/2_1_floorplan.odb \
  HANDOFF_DIR=$(LP_HANDOFF) \
  VIEWS_DIR=$(LP_HANDOFF) \
  COMMITTED_VIEWS=views/lp \
  PIN_ORDER_DOC=views/lp/xpic_rls_pins.rst \
  CHECKS_WORK=$(LP_WORK) \
  OWN_CHECKS=$(CURDIR)/$(LP_BUILD)/own_checks.txt \
  OWN_CHECK_TARGETS="$(LP_CHECK_TARGETS)" \
  OWN_CHECK_LINES="$(LP_CHECK_LINES)" \
  SOURCE_DIR=$(LP_BUILD)/src \
  DESIGN_JSON=lp/design.json \
  VECTORING_EXTRA_FILES="$(LP_BUILD)/src/rtl/ihp/xpic_clock_gate.sv $(LP_BUILD)/src/tb/unit/sg13g2_slgcp_1_model.sv" \
  SCAN_CHECK_NETLIST=$(LP_BUILD)/final.v \
  SCAN_CHECK_WORK=build/scan_lp \
  REF_BUILD=build/ref_lp \
  REF_IHP_NETLIST=$(LP_BUILD)/synth.v \
  REF_IHP_FALLBACK=

LP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LP_VARIABLES)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
lp-handoff:
	$(LP_MAKE) handoff
	$(MAKE) --no-print-directory lp-pin-order

lp-handoff-commit:
	mkdir -p views/lp
	$(LP_MAKE) handoff-commit

# The pin order of release 1.2 must equal the published one of release 1.0,
# compared as for release 1.1.
lp-pin-order:
	$(MAKE) --no-print-directory resend-pin-order RESEND_PINS=$(LP_HANDOFF)/xpic_rls_pins.rst

# ----------------------------------------------------------------------------
# Memory and clock gate map
# ----------------------------------------------------------------------------
# The gates that the release 1.2 patch adds are described in
# lp/clock_gates.tsv. Without that file every gate still needs a description
# in the script, so a new gate cannot pass undescribed.
LP_MAP_ARGS = --document doc/memory_map_lp.rst --command "make lp-memory-map" \
              $(addprefix --gates ,$(wildcard lp/clock_gates.tsv)) \
              --ihp $(CURDIR)/$(LP_BUILD)/synth.v --sky130 $(CURDIR)/build/ref_lp/xpic_rls_sky130.v

lp-memory-map: lp-synth
	$(LP_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py $(LP_MAP_ARGS)

lp-ref-memory-map:
	$(LP_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py --check $(LP_MAP_ARGS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The sign-off bench of release 1.1, which release 1.2 keeps as it is, reads
# its vectors from build/xpic_rls_resend/src, so the checks that run it make
# that copy too.
lp-own-checks: lp-sources eco-resend-sources
	$(LP_MAKE) own-checks

lp-scan-check:
	$(LP_MAKE) scan-check

# One sub-make each, since the bench and the trace comparison write the same
# cell models in their work folder
lp-ref-checks: lp-sources eco-resend-sources
	$(LP_MAKE) ref-wrappers
	$(LP_MAKE) reset-x
	$(LP_MAKE) ref-bench
	$(LP_MAKE) ref-traces
	$(LP_MAKE) lp-ref-memory-map

# One check each, as the planted faults call them
lp-clock-tree:
	$(LP_MAKE) own-check-clock_tree

lp-outline:
	$(LP_MAKE) own-check-outline

lp-topmetal2:
	$(LP_MAKE) own-check-topmetal2

lp-vectoring-cycles:
	$(LP_MAKE) own-check-vectoring_cycles

lp-reset-x:
	$(LP_MAKE) reset-x

lp-ref-synth:
	$(LP_MAKE) ref-synth

lp-ref-bench: eco-resend-sources
	$(LP_MAKE) ref-bench

lp-ref-traces:
	$(LP_MAKE) ref-traces

lp-ref-wrappers:
	$(LP_MAKE) ref-wrappers

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
lp-signoff-run:
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/lp

# The release 1.2 layout, its views, the sign-off run and every own check.
# The bench reads the vectors of the release 1.1 copy of the sources, and the
# output trace comparison its synthesis, so both are made first. Each step
# runs even when an earlier one failed, and the target fails if any did.
signoff-lp: lp-final eco-resend-synth
	$(MAKE) --no-print-directory lp-signoff-steps

lp-signoff-steps:
	status=0; \
	$(MAKE) --no-print-directory lp-handoff      || status=1; \
	$(MAKE) --no-print-directory lp-signoff-run  || status=1; \
	$(MAKE) --no-print-directory lp-own-checks   || status=1; \
	exit $$status
