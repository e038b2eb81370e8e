# ============================================================================
# lp.mk : release 1.2 sources, built as patches on release 1.1
# ============================================================================

LP_DIR      := $(CURDIR)/lp
LP_OUT      ?= $(CURDIR)/build/xpic_rls_lp
LP_SRC       = $(LP_OUT)/src
LP_PATCHES   = $(sort $(wildcard $(RESEND_DIR)/*.patch)) $(sort $(wildcard $(LP_DIR)/*.patch))
LP_CONFIG   := signoff/xpic_rls_lp.toml

.PHONY: lp-sources lp-bench lp-mutants lp-synth lp-loads lp-power

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The release 1.1 patches go first, then those of release 1.2, on a fresh
# copy of the release 1.0 sources. The vectors are written again from the
# patched model. Only files whose content changed are written, so that the
# flow's stages see new dates only where their inputs changed.
lp-sources:
	rm -rf $(LP_SRC).new && mkdir -p $(LP_SRC).new
	cp -r rtl tb model tests $(LP_SRC).new/
	set -e; for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(LP_SRC).new < $$patch; \
	done
	cd $(LP_SRC).new && $(PYTHON) tests/gen_vectors.py
	mkdir -p $(LP_SRC) && rsync -rc --delete $(LP_SRC).new/ $(LP_SRC)/ && rm -rf $(LP_SRC).new
	@echo "lp-sources: $(words $(LP_PATCHES)) patches applied in $(LP_SRC)"

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
# The locked bench reads its vectors from the release 1.1 copy, so that copy
# is written too.
lp-bench: lp-sources eco-resend-sources
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out build/signoff/lp_bench

lp-mutants: lp-sources eco-resend-sources
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lp_mutants

# ----------------------------------------------------------------------------
# Register loads and power estimate
# ----------------------------------------------------------------------------
# Share of the workload's clk_core cycles in which each register loads, in
# release 1.1 and in release 1.2, and the gain of the patch estimated from
# the release 1.1 sign-off's instance power and routed netlist
lp-loads: lp-sources eco-resend-sources
	$(PYTHON) lp/register_loads.py --source $(RESEND_SRC) --out $(LP_OUT)/loads
	$(PYTHON) lp/register_loads.py --source $(LP_SRC) --out $(LP_OUT)/loads_lp

lp-power: lp-loads
	$(PYTHON) lp/power_estimate.py --loads $(LP_OUT)/loads/registers.tsv \
	  --loads-lp $(LP_OUT)/loads_lp/registers.tsv \
	  --power build/signoff/resend/power/instances.tsv --netlist $(RESEND_OUT)/final.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The release 1.0 stages of flow/flow.mk, on the patched sources with the
# settings of lp/config.mk, in a variant and output folder of their own
LP_FLOW = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=lp \
          FLOW_OUT=$(LP_OUT) FLOW_CONFIG=$(LP_DIR)/config.mk FLOW_CONFIG_FILES="lp/config.mk flow/config.mk"

lp-synth: lp-sources
	$(LP_FLOW) synth

include $(LP_DIR)/clock_trial.mk
