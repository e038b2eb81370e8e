# ============================================================================
# traces.mk : release 1.5 outputs against its synthesis without timing patch
# ============================================================================

# ----------------------------------------------------------------------------
# Reference: release 1.5 without its timing patch
# ----------------------------------------------------------------------------
# The patches of releases 1.1 to 1.4 and the function patches of release 1.5
# (fast/rtl_erratum.patch, fast/rtl_rules.patch), without the timing patch,
# so that the comparison sees what the timing patch changes and nothing
# else. Synthesis takes the release 1.5 settings at 8.0 ns.
FAST_BASE_OUT     ?= $(CURDIR)/build/xpic_rls_fast_base
FAST_BASE_SRC      = $(FAST_BASE_OUT)/src
FAST_BASE_PATCHES  = $(FREEZE_PATCHES) $(FAST_DIR)/rtl_erratum.patch $(FAST_DIR)/rtl_rules.patch
FAST_BASE_VARIANT  = fast_base_synth
FAST_BASE_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/$(FAST_BASE_VARIANT)
FAST_BASE_RTL      = $(sort $(wildcard $(FAST_BASE_SRC)/rtl/*.sv)) $(sort $(wildcard $(FAST_BASE_SRC)/rtl/ihp/*.sv))
FAST_SYNTH_CORES  ?= 4

.PHONY: fast-base-sources fast-base-synth fast-output-traces fast-output-traces-selftest

fast-base-sources:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  LP_OUT=$(FAST_BASE_OUT) LP_PATCHES="$(FAST_BASE_PATCHES)" lp-sources

fast-base-synth: fast-base-sources
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FAST_DIR)/config.mk \
	  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FAST_BASE_VARIANT) NUM_CORES=$(FAST_SYNTH_CORES) \
	  VERILOG_FILES="$(FAST_BASE_RTL)" synth
	$(call publish,$(FAST_BASE_RESULTS)/1_2_yosys.v,$(FAST_BASE_OUT)/synth.v)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Both netlists run every run of the release 1.5 bench at the clk_core
# period of fast/design.json. The candidate is the layout netlist unless
# FAST_TRACE_CANDIDATE names another (build/xpic_rls_fast/synth.v before the
# first layout). The rules are stated in fast/compare_transfers.py.
FAST_TRACE_REFERENCE ?= $(FAST_BASE_OUT)/synth.v
FAST_TRACE_CANDIDATE ?= $(FAST_OUT)/final.v
FAST_TRACE_WORK      ?= build/fast_traces
FAST_TRACE_JOBS      ?= 4

FAST_TRACE_COMPARE = $(PYTHON) fast/compare_transfers.py --reference $(FAST_TRACE_REFERENCE) \
                     --source $(FAST_SRC) --design fast/design.json --work $(FAST_TRACE_WORK) \
                     --jobs $(FAST_TRACE_JOBS)

fast-output-traces: fast-sources fast-base-synth
	$(FAST_TRACE_COMPARE) --candidate $(FAST_TRACE_CANDIDATE)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each case is a patch on the release 1.5 sources, synthesized as a
# candidate in a variant of its own. With the weight write one cycle late
# every run must pass, and the workload run must end in another cycle than
# the reference's, which shows that the patch took effect. With the own
# load of the update that takes UPDATES from 5 to 6 dropped, the workload
# run must fail on that set. A missing candidate must fail before any build.
FAST_TRACE_SELFTEST = $(CURDIR)/$(FAST_TRACE_WORK)/selftest
FAST_TRACE_CASES    = weight_write_late own_load_dropped
FAST_TRACE_SHIFTED  = ^PASS  workload  .* clk_core cycles (\d+) and (?!\1$$)\d+$$
FAST_TRACE_DROPPED  = ^FAIL  workload  set 6 of 16 is missing in the candidate,
FAST_TRACE_MISSING  = FAIL  candidate  netlist $(FAST_TRACE_SELFTEST)/missing.v is missing

fast_case_rtl = $(sort $(wildcard $(FAST_TRACE_SELFTEST)/$(1)/src/rtl/*.sv)) \
                $(sort $(wildcard $(FAST_TRACE_SELFTEST)/$(1)/src/rtl/ihp/*.sv))

.PHONY: $(addprefix fast-trace-sources-,$(FAST_TRACE_CASES)) $(addprefix fast-trace-case-,$(FAST_TRACE_CASES))

$(addprefix fast-trace-sources-,$(FAST_TRACE_CASES)): fast-trace-sources-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LP_OUT=$(FAST_TRACE_SELFTEST)/$* \
	  LP_PATCHES="$(FAST_PATCHES) $(CURDIR)/fast/faults/$*.patch" lp-sources

$(addprefix fast-trace-case-,$(FAST_TRACE_CASES)): fast-trace-case-%: fast-trace-sources-%
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FAST_DIR)/config.mk \
	  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=fast_$*_synth NUM_CORES=$(FAST_SYNTH_CORES) \
	  VERILOG_FILES="$(call fast_case_rtl,$*)" synth
	$(call publish,$(FLOW_WORK)/results/ihp-sg13g2/xpic_rls/fast_$*_synth/1_2_yosys.v,$(FAST_TRACE_SELFTEST)/$*/synth.v)

fast-output-traces-selftest: fast-sources fast-base-synth $(addprefix fast-trace-case-,$(FAST_TRACE_CASES))
	$(FAST_TRACE_COMPARE) --candidate $(FAST_TRACE_SELFTEST)/weight_write_late/synth.v \
	  --candidate-name weight_write_late > $(FAST_TRACE_SELFTEST)/weight_write_late.log 2>&1; \
	  status=$$?; cat $(FAST_TRACE_SELFTEST)/weight_write_late.log; test $$status = 0
	grep -qx 'OUTPUTS PASS' $(FAST_TRACE_SELFTEST)/weight_write_late.log
	grep -qP '$(FAST_TRACE_SHIFTED)' $(FAST_TRACE_SELFTEST)/weight_write_late.log
	! $(FAST_TRACE_COMPARE) --candidate $(FAST_TRACE_SELFTEST)/own_load_dropped/synth.v \
	  --candidate-name own_load_dropped > $(FAST_TRACE_SELFTEST)/own_load_dropped.log 2>&1
	cat $(FAST_TRACE_SELFTEST)/own_load_dropped.log
	grep -q '$(FAST_TRACE_DROPPED)' $(FAST_TRACE_SELFTEST)/own_load_dropped.log
	grep -qx 'OUTPUTS FAIL' $(FAST_TRACE_SELFTEST)/own_load_dropped.log
	! $(FAST_TRACE_COMPARE) --candidate $(FAST_TRACE_SELFTEST)/missing.v > $(FAST_TRACE_SELFTEST)/missing.log 2>&1
	cat $(FAST_TRACE_SELFTEST)/missing.log
	grep -qxF '$(FAST_TRACE_MISSING)' $(FAST_TRACE_SELFTEST)/missing.log
	grep -qx 'OUTPUTS FAIL' $(FAST_TRACE_SELFTEST)/missing.log
	@echo "fast-output-traces-selftest: the late weight write passed, the dropped load and the missing netlist failed"
