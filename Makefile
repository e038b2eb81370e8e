# ============================================================================
# Makefile : build, test and sign-off targets of xpic_rls
# ============================================================================

SHELL   := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/xpic_rls.toml

.PHONY: all model vectors units bench mutants early signoff signoff-spare-freeze signoff-releases spare-layout-serial \
        fast-layout-serial lp-final-serial signoff-base signoff-run scan-check ci clean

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
include signoff/checks.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early build/xpic_rls/placed.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# sky130 reference and the port checks
# ----------------------------------------------------------------------------

include ref/sky130/ref.mk

# ----------------------------------------------------------------------------
# Release 1.1, an ECO on the release 1.0 layout
# ----------------------------------------------------------------------------

include eco/resend/resend.mk
include eco/resend/checks.mk

# ----------------------------------------------------------------------------
# Release 1.2, power recovery, laid out again from the patched sources
# ----------------------------------------------------------------------------

include lp/lp.mk
include lp/checks.mk
include lp/power.mk
include lp/traces.mk
include lp/eco_power.mk

# ----------------------------------------------------------------------------
# Release 1.3, the base with spare cells, and release 1.4, a metal-only ECO
# ----------------------------------------------------------------------------

include spare/spare.mk
include spare/checks.mk
include eco/freeze/freeze.mk
include eco/freeze/eco.mk
include eco/freeze/checks.mk

# ----------------------------------------------------------------------------
# Release 1.5, the release 1.4 function at 125 MHz in a new layout
# ----------------------------------------------------------------------------

include fast/fast.mk
include fast/checks.mk
include fast/traces.mk
include fast/units.mk

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# Release 1.5 from committed files: its layout beside the synthesis of the
# release 1.4 sources with the erratum patch, which its output comparison
# reads, then its views, sign-off and own checks. Each part runs every step
# even when an earlier one failed, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 fast-layout-serial fast-base-synth || status=1; \
	$(MAKE) --no-print-directory fast-signoff-steps                         || status=1; \
	exit $$status

# Releases 1.3 and 1.4 from committed files: the release 1.3 layout with the
# release 1.1 synthesis that its output trace check reads and the release
# 1.4 synthesis, then the release 1.3 sign-off beside the release 1.4 ECO
# and its sign-off.
signoff-spare-freeze:
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 spare-layout-serial eco-resend-synth freeze-synth || status=1; \
	$(MAKE) --no-print-directory -k -j 2 spare-signoff-steps freeze-signoff     || status=1; \
	exit $$status

# Releases 1.0, 1.1 and 1.2: the release 1.0 layout to GDS with its ECO,
# then three parts side by side, each a full sign-off in both modes and the
# project's own checks: release 1.0's, release 1.1's on its ECO database,
# and the release 1.2 layout. The sign-off of release 1.2 follows once the
# other two have ended, because its bench reads the vectors of the release
# 1.1 copy of the sources, which signoff-resend writes again.
signoff-releases: eco
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-base signoff-resend lp-final-serial || status=1; \
	$(MAKE) --no-print-directory lp-signoff-steps                                  || status=1; \
	exit $$status

# ORFS makes 2_floorplan.sdc from 2_1_floorplan.sdc, which only the step
# that writes 2_1_floorplan.odb writes, and which has no rule of its own. A
# parallel make that reaches 2_floorplan.sdc before that step has run stops
# with "No rule to make target ... 2_1_floorplan.sdc". Each layout that runs
# beside other work therefore runs in a serial sub-make; its tools keep
# their own thread counts.
spare-layout-serial:
	$(MAKE) --no-print-directory -j 1 spare-layout

fast-layout-serial:
	$(MAKE) --no-print-directory -j 1 fast-layout

lp-final-serial:
	$(MAKE) --no-print-directory -j 1 lp-final

signoff-base:
	status=0; \
	$(MAKE) --no-print-directory handoff         || status=1; \
	$(MAKE) --no-print-directory signoff-run     || status=1; \
	$(MAKE) --no-print-directory own-checks      || status=1; \
	$(MAKE) --no-print-directory scan-check      || status=1; \
	$(MAKE) --no-print-directory ref-checks      || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=

signoff-run:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full

SCAN_CHECK_NETLIST ?= build/xpic_rls/final.v
SCAN_CHECK_WORK    ?= build/scan

scan-check:
	SCAN_WORK=$(SCAN_CHECK_WORK) bash scripts/scan_shift_check.sh $(SCAN_CHECK_NETLIST)

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/*
