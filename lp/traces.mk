# ============================================================================
# traces.mk : release 1.2 outputs against the release 1.1 synthesis
# ============================================================================

LP_TRACE_REFERENCE ?= build/xpic_rls_resend/synth.v
LP_TRACE_CANDIDATE ?= build/xpic_rls_lp/final.v
LP_TRACE_WORK      ?= build/lp_traces
LP_TRACE_JOBS      ?= 2
LP_TRACE_DESIGN    ?= lp/design.json

LP_TRACE_ENV = REFERENCE=$(LP_TRACE_REFERENCE) SOURCE_DIR=$(LP_SRC) DESIGN_JSON=$(LP_TRACE_DESIGN) \
               OUTPUTS_WORK=$(LP_TRACE_WORK) OUTPUTS_JOBS=$(LP_TRACE_JOBS)

.PHONY: lp-output-traces lp-output-traces-selftest

# ----------------------------------------------------------------------------
# Output traces
# ----------------------------------------------------------------------------
lp-output-traces: lp-sources
	$(LP_TRACE_ENV) CANDIDATE=$(LP_TRACE_CANDIDATE) bash lp/compare_outputs.sh

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A copy of the candidate with tap_data[0] inverted must fail every run from
# the first clk_core cycle, and a missing candidate must fail before any
# build. The reference models of the work folder are reused.
LP_TRACE_SELFTEST = $(LP_TRACE_WORK)/selftest
LP_TRACE_INVERTED = FAIL  trace  cycles differ, first: 0 tap_data 0000000000000000 0000000000000001
LP_TRACE_MISSING  = FAIL  candidate  netlist $(LP_TRACE_SELFTEST)/missing.v is missing

lp-output-traces-selftest: lp-sources
	rm -rf $(LP_TRACE_SELFTEST) && mkdir -p $(LP_TRACE_SELFTEST)
	bash lp/faults/invert_output.sh $(LP_TRACE_CANDIDATE) $(LP_TRACE_SELFTEST)/inverted.v
	! $(LP_TRACE_ENV) CANDIDATE=$(LP_TRACE_SELFTEST)/inverted.v CANDIDATE_NAME=inverted \
	  bash lp/compare_outputs.sh > $(LP_TRACE_SELFTEST)/inverted.log 2>&1
	cat $(LP_TRACE_SELFTEST)/inverted.log
	grep -qxF '$(LP_TRACE_INVERTED)' $(LP_TRACE_SELFTEST)/inverted.log
	test $$(grep -c '^FAIL  [^ ]*  cycles differ, first: 0 tap_data ' $(LP_TRACE_SELFTEST)/inverted.log) = \
	  $$(($$(jq '.bench.plusargs | length' $(LP_TRACE_DESIGN)) + 1))
	grep -qx 'OUTPUTS FAIL' $(LP_TRACE_SELFTEST)/inverted.log
	! $(LP_TRACE_ENV) CANDIDATE=$(LP_TRACE_SELFTEST)/missing.v \
	  bash lp/compare_outputs.sh > $(LP_TRACE_SELFTEST)/missing.log 2>&1
	cat $(LP_TRACE_SELFTEST)/missing.log
	grep -qxF '$(LP_TRACE_MISSING)' $(LP_TRACE_SELFTEST)/missing.log
	grep -qx 'OUTPUTS FAIL' $(LP_TRACE_SELFTEST)/missing.log
	@echo "lp-output-traces-selftest: both faults caught"
