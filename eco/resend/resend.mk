# ============================================================================
# resend.mk : release 1.1 sources, built as patches on release 1.0
# ============================================================================

RESEND_DIR     := $(CURDIR)/eco/resend
RESEND_OUT     ?= $(CURDIR)/build/xpic_rls_resend
RESEND_SRC      = $(RESEND_OUT)/src
RESEND_PATCHES  = $(sort $(wildcard $(RESEND_DIR)/*.patch))

.PHONY: eco-resend-sources

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The RTL, testbench, model and vectors of release 1.0 are copied and every
# patch of eco/resend is applied to the copy, so the release 1.0 files stay
# as they are. The copy is rebuilt from scratch each time, and its vectors
# are written again by its own generator from the patched model.
eco-resend-sources:
	rm -rf $(RESEND_SRC).new && mkdir -p $(RESEND_SRC).new
	cp -r rtl tb model tests $(RESEND_SRC).new/
	set -e; for patch in $(RESEND_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(RESEND_SRC).new < $$patch; \
	done
	cd $(RESEND_SRC).new && $(PYTHON) tests/gen_vectors.py
	rm -rf $(RESEND_SRC) && mv $(RESEND_SRC).new $(RESEND_SRC)
	@echo "eco-resend-sources: $(words $(RESEND_PATCHES)) patches applied in $(RESEND_SRC)"
