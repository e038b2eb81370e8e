# ============================================================================
# Makefile : build, test and sign-off targets of xpic_rls
# ============================================================================

SHELL   := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/xpic_rls.toml

.PHONY: all model vectors units bench mutants early ci clean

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

include flow/flow.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early build/xpic_rls/placed.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# sky130 reference and the port checks
# ----------------------------------------------------------------------------

include ref/sky130/ref.mk

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
