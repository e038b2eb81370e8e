# ============================================================================
# freeze.mk : release 1.4 sources, synthesis and function checks
# ============================================================================

FREEZE_DIR      := $(CURDIR)/eco/freeze
FREEZE_OUT      ?= $(CURDIR)/build/xpic_rls_freeze
FREEZE_SRC       = $(FREEZE_OUT)/src
FREEZE_CONFIG   := signoff/xpic_rls_freeze.toml
FREEZE_PATCHES   = $(SPARE_PATCHES) $(sort $(wildcard $(FREEZE_DIR)/*.patch))
FREEZE_CORES    ?= 4

.PHONY: freeze-sources freeze-synth freeze-bench freeze-mutants

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The patches of releases 1.1, 1.2, 1.3 and 1.4 go in that order on a fresh
# copy of the release 1.0 sources, by the recipe of lp-sources.
freeze-sources:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  LP_OUT=$(FREEZE_OUT) LP_PATCHES="$(FREEZE_PATCHES)" lp-sources

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The release 1.3 synthesis script and settings, on the release 1.4 RTL. The
# netlist is the one that equivalence proves the ECO database against.
FREEZE_SYNTH_VARIANT = freeze_synth
FREEZE_SYNTH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FREEZE_SYNTH_VARIANT)
FREEZE_RTL           = $(sort $(wildcard $(FREEZE_SRC)/rtl/*.sv)) $(sort $(wildcard $(FREEZE_SRC)/rtl/ihp/*.sv))

freeze-synth: freeze-sources
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SPARE_DIR)/config.mk \
	  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FREEZE_SYNTH_VARIANT) NUM_CORES=$(FREEZE_CORES) \
	  VERILOG_FILES="$(FREEZE_RTL)" synth
	$(call publish,$(FREEZE_SYNTH_RESULTS)/1_2_yosys.v,$(FREEZE_OUT)/synth.v)

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
# The release 1.4 bench patch reads the vectors of its own copy.
freeze-bench: freeze-sources
	$(SIGNOFF) run $(FREEZE_CONFIG) --only lock,design,bench --out build/signoff/freeze_bench

freeze-mutants: freeze-sources
	$(SIGNOFF) run $(FREEZE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/freeze_mutants
