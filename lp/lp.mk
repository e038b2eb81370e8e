# ============================================================================
# lp.mk : release 1.2 sources, built as patches on release 1.1
# ============================================================================

LP_DIR      := $(CURDIR)/lp
LP_OUT      ?= $(CURDIR)/build/xpic_rls_lp
LP_SRC       = $(LP_OUT)/src
LP_PATCHES   = $(sort $(wildcard $(RESEND_DIR)/*.patch)) $(sort $(wildcard $(LP_DIR)/*.patch))
LP_CONFIG   := signoff/xpic_rls_lp.toml

.PHONY: lp-sources lp-bench lp-mutants

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The release 1.1 patches go first, then those of release 1.2, on a fresh
# copy of the release 1.0 sources. The vectors are written again from the
# patched model.
lp-sources:
	rm -rf $(LP_SRC).new && mkdir -p $(LP_SRC).new
	cp -r rtl tb model tests $(LP_SRC).new/
	set -e; for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(LP_SRC).new < $$patch; \
	done
	cd $(LP_SRC).new && $(PYTHON) tests/gen_vectors.py
	rm -rf $(LP_SRC) && mv $(LP_SRC).new $(LP_SRC)
	@echo "lp-sources: $(words $(LP_PATCHES)) patches applied in $(LP_SRC)"

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
lp-bench: lp-sources
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out build/signoff/lp_bench

lp-mutants: lp-sources
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/lp_mutants
