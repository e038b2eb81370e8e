# ============================================================================
# Makefile : build, test and sign-off targets of xpic_rls
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/xpic_rls.toml

.PHONY: all model vectors units bench mutants ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Model and tests
# ----------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) tests/gen_vectors.py

units:
	set -e; for script in tb/unit/run_*.sh; do bash $$script; done

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci:
	bash .ci/checks.sh

signoff:
	bash signoff/run_all.sh

clean:
	rm -rf build/*
