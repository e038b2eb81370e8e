# ============================================================================
# units.mk : unit testbenches on the release 1.5 sources
# ============================================================================

FAST_UNITS_OUT = $(FAST_OUT)/units
FAST_UNITS     = history apb_cdc sequencer filter rotation_cell vectoring smoke

# The copy holds no table generator and no file list of its own, so both
# come from the repository. The list names the copy at its default place.
FAST_UNIT_ENV  = SCRIPTS_DIR=$(CURDIR)/scripts DESIGN_JSON=$(FAST_DIR)/design.json DESIGN_ROOT=$(CURDIR)

# One unit, named by the shell variable unit
FAST_UNIT_RUN  = \
  rm -rf $(FAST_UNITS_OUT)/$$unit && mkdir -p $(FAST_UNITS_OUT)/$$unit; \
  start=$$(date +%s); \
  $(FAST_UNIT_ENV) BUILD_DIR=$(FAST_UNITS_OUT)/$$unit bash $(FAST_SRC)/tb/unit/run_$$unit.sh \
    > $(FAST_UNITS_OUT)/$$unit.log 2>&1; \
  result=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$result -eq 0 ]; then \
    echo "PASS  $$unit  $$seconds s"; \
  else \
    grep -v '^- ' $(FAST_UNITS_OUT)/$$unit.log | tail -n 20; \
    echo "FAIL  $$unit  $$seconds s, see $(FAST_UNITS_OUT)/$$unit.log"; \
  fi; \
  [ $$result -eq 0 ]

.PHONY: fast-units $(addprefix fast-unit-,$(FAST_UNITS))

# Every unit runs, and the target fails if any did
fast-units: fast-sources
	status=0; \
	for unit in $(FAST_UNITS); do \
	  ( $(FAST_UNIT_RUN) ) || status=1; \
	done; \
	exit $$status

$(addprefix fast-unit-,$(FAST_UNITS)): fast-unit-%:
	unit=$*; $(FAST_UNIT_RUN)
