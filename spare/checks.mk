# ============================================================================
# checks.mk : release 1.3 hand-off views, own checks and sign-off
# ============================================================================

SPARE_BUILD    := build/xpic_rls_spare
SPARE_HANDOFF  := $(CURDIR)/build/handoff_spare
SPARE_WORK     := $(CURDIR)/build/checks_spare

.PHONY: signoff-spare spare-signoff-steps spare-signoff-run spare-handoff spare-handoff-commit \
        spare-pin-order spare-own-checks spare-scan-check spare-ref-checks spare-clock-tree \
        spare-outline spare-topmetal2 spare-vectoring-cycles spare-reset-x spare-ref-synth \
        spare-ref-bench spare-ref-traces spare-ref-wrappers spare-memory-map spare-ref-memory-map \
        spare-output-traces spare-groups

# ----------------------------------------------------------------------------
# Release 1.2 targets on the release 1.3 database and sources
# ----------------------------------------------------------------------------
# The spare groups are created at floorplan, so the outline check reads
# them with the rest of the floorplan. The scan check lets spare flops stay
# off the chains while their clock and reset pins sit on their group's tie
# cell, and the four-state reset check needs models of the version field's
# tie cells.
SPARE_CHECK_TARGETS := views spare-pin-order own-check-clock_tree own-check-outline own-check-topmetal2 \
                       own-check-vectoring_cycles scan-check spare-groups ref-wrappers reset-x ref-bench \
                       ref-traces spare-ref-memory-map spare-output-traces
SPARE_CHECK_LINES   := ^ *(PASS|FAIL|NOTE|INFO|view) |^Error|^(SCAN|TRACES|WRAPPERS|RESET_X|MEMORY MAP|OUTPUTS|SPARE CHECK) |^Scan trace|\*\*\* No rule

SPARE_VARIABLES = \
  FINAL_ODB=$(CURDIR)/$(SPARE_BUILD)/final.odb \
  FINAL_GDS=$(CURDIR)/$(SPARE_BUILD)/final.gds \
  FLOORPLAN_ODB=$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/spare/2_1_floorplan.odb \
  HANDOFF_DIR=$(SPARE_HANDOFF) \
  VIEWS_DIR=$(SPARE_HANDOFF) \
  COMMITTED_VIEWS=views/spare \
  PIN_ORDER_DOC=views/spare/xpic_rls_pins.rst \
  CHECKS_WORK=$(SPARE_WORK) \
  OWN_CHECKS=$(CURDIR)/$(SPARE_BUILD)/own_checks.txt \
  OWN_CHECK_TARGETS="$(SPARE_CHECK_TARGETS)" \
  OWN_CHECK_LINES="$(SPARE_CHECK_LINES)" \
  SOURCE_DIR=$(SPARE_BUILD)/src \
  DESIGN_JSON=spare/design.json \
  VECTORING_EXTRA_FILES="$(SPARE_BUILD)/src/rtl/ihp/xpic_clock_gate.sv $(SPARE_BUILD)/src/tb/unit/sg13g2_slgcp_1_model.sv" \
  SCAN_CHECK_NETLIST=$(SPARE_BUILD)/final.v \
  SCAN_CHECK_WORK=build/scan_spare \
  SCAN_EXEMPT="spare_*" \
  RESET_X_KIT_CELLS="sg13g2_tiehi sg13g2_tielo" \
  REF_BUILD=build/ref_spare \
  REF_IHP_NETLIST=$(SPARE_BUILD)/synth.v \
  REF_IHP_FALLBACK=

SPARE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SPARE_VARIABLES)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
spare-handoff:
	$(SPARE_MAKE) handoff
	$(MAKE) --no-print-directory spare-pin-order

spare-handoff-commit:
	mkdir -p views/spare
	$(SPARE_MAKE) handoff-commit

# The pin order of release 1.3 must equal the published one of release 1.0.
spare-pin-order:
	$(MAKE) --no-print-directory resend-pin-order RESEND_PINS=$(SPARE_HANDOFF)/xpic_rls_pins.rst

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
SPARE_GROUPS ?= 48

spare-groups:
	SPARE_CHECK_ODB=$(CURDIR)/$(SPARE_BUILD)/final.odb SPARE_CHECK_GROUPS=$(SPARE_GROUPS) \
	  $(OPENROAD_BATCH) scripts/check_spares.tcl

# ----------------------------------------------------------------------------
# Memory and clock gate map
# ----------------------------------------------------------------------------
# The clock gates are those of release 1.2, and the version field has a
# table of its own.
SPARE_MAP_ARGS = --document doc/memory_map_spare.rst --command "make spare-memory-map" \
                 --gates lp/clock_gates.tsv \
                 --ihp $(CURDIR)/$(SPARE_BUILD)/synth.v --sky130 $(CURDIR)/build/ref_spare/xpic_rls_sky130.v

spare-memory-map: spare-synth
	$(SPARE_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py $(SPARE_MAP_ARGS)

spare-ref-memory-map:
	$(SPARE_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py --check $(SPARE_MAP_ARGS)

# ----------------------------------------------------------------------------
# Output traces against the release 1.1 synthesis
# ----------------------------------------------------------------------------
spare-output-traces:
	$(SPARE_LP) lp-output-traces LP_TRACE_CANDIDATE=$(SPARE_BUILD)/final.v LP_TRACE_WORK=build/spare_traces \
	  LP_TRACE_DESIGN=spare/design.json

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The sign-off bench of release 1.1 reads its vectors from
# build/xpic_rls_resend/src. signoff-spare makes that copy first, and the
# checks do not make it again, because the release 1.4 checks copy from it
# at the same time under make signoff.
spare-own-checks: spare-sources
	$(SPARE_MAKE) own-checks

spare-scan-check:
	$(SPARE_MAKE) scan-check

# One sub-make each, since the bench and the trace comparison write the same
# cell models in their work folder
spare-ref-checks: spare-sources
	$(SPARE_MAKE) ref-wrappers
	$(SPARE_MAKE) reset-x
	$(SPARE_MAKE) ref-bench
	$(SPARE_MAKE) ref-traces
	$(SPARE_MAKE) spare-ref-memory-map

# One check each, as the planted faults call them
spare-clock-tree:
	$(SPARE_MAKE) own-check-clock_tree

spare-outline:
	$(SPARE_MAKE) own-check-outline

spare-topmetal2:
	$(SPARE_MAKE) own-check-topmetal2

spare-vectoring-cycles:
	$(SPARE_MAKE) own-check-vectoring_cycles

spare-reset-x:
	$(SPARE_MAKE) reset-x

spare-ref-synth:
	$(SPARE_MAKE) ref-synth

spare-ref-bench: eco-resend-sources
	$(SPARE_MAKE) ref-bench

spare-ref-traces:
	$(SPARE_MAKE) ref-traces

spare-ref-wrappers:
	$(SPARE_MAKE) ref-wrappers

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
spare-signoff-run:
	$(SIGNOFF) run $(SPARE_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/spare

# The release 1.3 layout, its views, the sign-off run and every own check.
# The bench reads the vectors of the release 1.1 copy of the sources, and the
# output trace comparison its synthesis, so both are made first. Each step
# runs even when an earlier one failed, and the target fails if any did.
signoff-spare: spare-layout eco-resend-synth
	$(MAKE) --no-print-directory spare-signoff-steps

spare-signoff-steps:
	status=0; \
	$(MAKE) --no-print-directory spare-handoff      || status=1; \
	$(MAKE) --no-print-directory spare-signoff-run  || status=1; \
	$(MAKE) --no-print-directory spare-own-checks   || status=1; \
	exit $$status
