# ============================================================================
# checks.mk : release 1.4 hand-off views, own checks and sign-off
# ============================================================================

FREEZE_BUILD      := build/xpic_rls_freeze
FREEZE_HANDOFF    := $(CURDIR)/build/handoff_freeze
FREEZE_WORK       := $(CURDIR)/build/checks_freeze
FREEZE_REF        := build/ref_freeze
FREEZE_SCAN       := build/scan_freeze
FREEZE_OWN_CHECKS := $(CURDIR)/$(FREEZE_BUILD)/own_checks.txt

.PHONY: freeze-signoff freeze-signoff-steps freeze-signoff-run freeze-handoff freeze-handoff-commit \
        freeze-pin-order freeze-own-checks freeze-scan-check freeze-ref-checks freeze-clock-tree \
        freeze-outline freeze-topmetal2 freeze-vectoring-cycles freeze-reset-x freeze-ref-synth \
        freeze-ref-bench freeze-ref-traces freeze-ref-wrappers freeze-memory-map freeze-ref-memory-map \
        freeze-output-traces freeze-groups

# ----------------------------------------------------------------------------
# Own checks of release 1.3 on the release 1.4 database and sources
# ----------------------------------------------------------------------------
# The change is made in metal on the release 1.3 layout, which keeps its die
# and core, so the outline check reads the release 1.3 floorplan. The four
# flops of the change are spares that join the chains, and the other 92
# spare flops stay exempt while their clock and reset sit on their group's
# tie cell. The clock tree check reports the spares among the clk_core sinks
# and fails unless it finds the two new ones.
FREEZE_CHECK_TARGETS := views freeze-pin-order own-check-clock_tree own-check-outline own-check-topmetal2 \
                        own-check-vectoring_cycles scan-check freeze-groups ref-wrappers reset-x ref-bench \
                        ref-traces freeze-ref-memory-map freeze-output-traces
FREEZE_CHECK_LINES   := ^ *(PASS|FAIL|NOTE|INFO|view) |^ +new sinks |^Error|^(SCAN|TRACES|WRAPPERS|RESET_X|MEMORY MAP|OUTPUTS|SPARE CHECK) |^Scan trace|\*\*\* No rule

# Two of the four new registers are clocked by clk_core: the core copy of
# FREEZE in the crossing and the copy that an update latches at its start.
FREEZE_CLOCK_SINKS := 2

FREEZE_VARIABLES = \
  FINAL_ODB=$(CURDIR)/$(FREEZE_BUILD)/final.odb \
  FINAL_GDS=$(CURDIR)/$(FREEZE_BUILD)/final.gds \
  FLOORPLAN_ODB=$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/spare/2_1_floorplan.odb \
  HANDOFF_DIR=$(FREEZE_HANDOFF) \
  VIEWS_DIR=$(FREEZE_HANDOFF) \
  COMMITTED_VIEWS=views/freeze \
  PIN_ORDER_DOC=views/freeze/xpic_rls_pins.rst \
  CHECKS_WORK=$(FREEZE_WORK) \
  OWN_CHECKS=$(FREEZE_OWN_CHECKS) \
  OWN_CHECK_TARGETS="$(FREEZE_CHECK_TARGETS)" \
  OWN_CHECK_LINES="$(FREEZE_CHECK_LINES)" \
  SOURCE_DIR=$(FREEZE_BUILD)/src \
  DESIGN_JSON=eco/freeze/design.json \
  VECTORING_EXTRA_FILES="$(FREEZE_BUILD)/src/rtl/ihp/xpic_clock_gate.sv $(FREEZE_BUILD)/src/tb/unit/sg13g2_slgcp_1_model.sv" \
  SCAN_CHECK_NETLIST=$(FREEZE_BUILD)/final.v \
  SCAN_CHECK_WORK=$(FREEZE_SCAN) \
  SCAN_EXEMPT="spare_*" \
  RESET_X_KIT_CELLS="sg13g2_tiehi sg13g2_tielo" \
  REF_BUILD=$(FREEZE_REF) \
  REF_IHP_NETLIST=$(FREEZE_BUILD)/synth.v \
  REF_IHP_FALLBACK=

FREEZE_MAKE = CLOCK_CHECK_NEW_SINKS="spare_*" CLOCK_CHECK_NEW_SINK_COUNT=$(FREEZE_CLOCK_SINKS) \
              $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FREEZE_VARIABLES)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
freeze-handoff:
	$(FREEZE_MAKE) handoff
	$(MAKE) --no-print-directory freeze-pin-order

freeze-handoff-commit:
	mkdir -p views/freeze
	$(FREEZE_MAKE) handoff-commit

# The pin order of release 1.4 must equal the published one of release 1.0.
freeze-pin-order:
	$(MAKE) --no-print-directory resend-pin-order RESEND_PINS=$(FREEZE_HANDOFF)/xpic_rls_pins.rst

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# A spare that the change wired up counts as used. Its group is complete when
# every cell is either still tied and open or used with each input driven.
freeze-groups:
	SPARE_CHECK_ODB=$(CURDIR)/$(FREEZE_BUILD)/final.odb SPARE_CHECK_GROUPS=$(SPARE_GROUPS) \
	SPARE_CHECK_ALLOW_USED=1 $(OPENROAD_BATCH) scripts/check_spares.tcl

# ----------------------------------------------------------------------------
# Memory and clock gate map
# ----------------------------------------------------------------------------
# The memories and gates of release 1.3, with the version field at 0x0104.
FREEZE_MAP_ARGS = --document doc/memory_map_freeze.rst --command "make freeze-memory-map" \
                  --gates lp/clock_gates.tsv \
                  --ihp $(CURDIR)/$(FREEZE_BUILD)/synth.v --sky130 $(abspath $(FREEZE_REF))/xpic_rls_sky130.v

freeze-memory-map: freeze-synth
	$(FREEZE_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py $(FREEZE_MAP_ARGS)

freeze-ref-memory-map:
	$(FREEZE_MAKE) ref-synth
	$(PYTHON) scripts/gen_memory_map.py --check $(FREEZE_MAP_ARGS)

# ----------------------------------------------------------------------------
# Output traces against the release 1.1 synthesis
# ----------------------------------------------------------------------------
# The release 1.1 bench and its runs, with FREEZE at 0. That bench writes all
# ones to CTRL once and leaves them, which would freeze release 1.4 through
# two updates, so the copy that runs here writes that bit as 0, which release
# 1.1 ignores. The copy also takes the ID that it expects from +id=, so that
# the release 1.4 netlist passes it, and the ID reads (0x58500104 against
# 0x58500101) are the only samples accepted as different.
FREEZE_TRACE_WORK   := build/freeze_traces
FREEZE_TRACE_SRC    := $(FREEZE_TRACE_WORK)/src
FREEZE_TRACE_ACCEPT := apb_rdata=58500101/58500104
FREEZE_TRACE_ID     := +id=58500104

freeze-output-traces:
	@test -s $(RESEND_SRC)/tb/xpic_rls_tb.sv || { echo "FAIL  setup  no release 1.1 sources in $(RESEND_SRC)"; exit 1; }
	rm -rf $(FREEZE_TRACE_SRC).new && mkdir -p $(FREEZE_TRACE_SRC).new
	cp -r $(RESEND_SRC)/. $(FREEZE_TRACE_SRC).new/
	patch -p1 --no-backup-if-mismatch --quiet -d $(FREEZE_TRACE_SRC).new < eco/freeze/traces/bench.patch
	mkdir -p $(FREEZE_TRACE_SRC) && rsync -rc --delete $(FREEZE_TRACE_SRC).new/ $(FREEZE_TRACE_SRC)/ && rm -rf $(FREEZE_TRACE_SRC).new
	REFERENCE=$(RESEND_OUT)/synth.v CANDIDATE=$(FREEZE_BUILD)/final.v SOURCE_DIR=$(FREEZE_TRACE_SRC) \
	DESIGN_JSON=eco/resend/design.json OUTPUTS_WORK=$(FREEZE_TRACE_WORK) OUTPUTS_JOBS=$(LP_TRACE_JOBS) \
	OUTPUTS_ACCEPT="$(FREEZE_TRACE_ACCEPT)" OUTPUTS_CANDIDATE_PLUSARGS="$(FREEZE_TRACE_ID)" bash lp/compare_outputs.sh

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The bench of release 1.4 reads its vectors from its own copy of the
# sources. The output trace comparison reads the release 1.1 copy and
# synthesis, which the sign-off of release 1.3 reads at the same time, so
# they are made before either sign-off starts and never here.
freeze-own-checks: freeze-sources
	$(FREEZE_MAKE) own-checks

freeze-scan-check:
	$(FREEZE_MAKE) scan-check

# One sub-make each, since the bench and the trace comparison write the same
# cell models in their work folder
freeze-ref-checks: freeze-sources
	$(FREEZE_MAKE) ref-wrappers
	$(FREEZE_MAKE) reset-x
	$(FREEZE_MAKE) ref-bench
	$(FREEZE_MAKE) ref-traces
	$(FREEZE_MAKE) freeze-ref-memory-map

# One check each, as the planted faults call them
freeze-clock-tree:
	$(FREEZE_MAKE) own-check-clock_tree

freeze-outline:
	$(FREEZE_MAKE) own-check-outline

freeze-topmetal2:
	$(FREEZE_MAKE) own-check-topmetal2

freeze-vectoring-cycles:
	$(FREEZE_MAKE) own-check-vectoring_cycles

freeze-reset-x:
	$(FREEZE_MAKE) reset-x

freeze-ref-synth:
	$(FREEZE_MAKE) ref-synth

freeze-ref-bench:
	$(FREEZE_MAKE) ref-bench

freeze-ref-traces:
	$(FREEZE_MAKE) ref-traces

freeze-ref-wrappers:
	$(FREEZE_MAKE) ref-wrappers

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
freeze-signoff-run:
	$(SIGNOFF) run $(FREEZE_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/freeze

# The release 1.4 layout, its views, the sign-off run and every own check.
# The output trace comparison also needs make eco-resend-synth, which make
# signoff runs first. Each step runs even when an earlier one failed, and the
# target fails if any did.
freeze-signoff: freeze-final
	$(MAKE) --no-print-directory freeze-signoff-steps

freeze-signoff-steps:
	status=0; \
	$(MAKE) --no-print-directory freeze-handoff      || status=1; \
	$(MAKE) --no-print-directory freeze-signoff-run  || status=1; \
	$(MAKE) --no-print-directory freeze-own-checks   || status=1; \
	exit $$status
