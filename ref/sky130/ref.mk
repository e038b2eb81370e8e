# ============================================================================
# ref.mk : sky130 reference build and port checks
# ============================================================================

REF_BUILD        ?= build/ref
REF_IHP_NETLIST  ?= build/xpic_rls/synth.v
REF_IHP_FALLBACK ?= ref-ihp-synth
REF_RTL_DIR       = $(SOURCE_DIR:%=%/)rtl
SKY130_HD         = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM       = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
IHP_STDCELL       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
REF_RTL           = $(wildcard $(REF_RTL_DIR)/*.sv)

.PHONY: ref-synth ref-ihp-synth ref-bench ref-traces ref-wrappers reset-x memory-map ref-memory-map ref-checks

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The kit's SRAM Liberty exists only at the typical corner, so the macros are
# timed there while the standard cells use the slow corner.
$(REF_BUILD)/xpic_rls_sky130.v: ref/sky130/synth.tcl $(REF_RTL) $(wildcard $(REF_RTL_DIR)/sky130/*.sv)
	mkdir -p $(REF_BUILD)
	REF_LIBERTY=$(SKY130_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	REF_MACRO_LIBS="$(SKY130_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(SKY130_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
	REF_WRAPPERS=$(REF_RTL_DIR)/sky130 \
	REF_COMMON=$(REF_RTL_DIR) \
	REF_DONT_USE="*lpflow* *probe*" \
	REF_PERIOD_PS=12500 \
	REF_TIE_HIGH="sky130_fd_sc_hd__conb_1 HI" \
	REF_TIE_LOW="sky130_fd_sc_hd__conb_1 LO" \
	REF_REPORT=$(REF_BUILD)/sky130_stat.txt \
	REF_NETLIST=$@ \
	yosys -q -l $(REF_BUILD)/sky130_synth.log -c ref/sky130/synth.tcl

# Stand-in for the IHP flow netlist until that flow writes its own
$(REF_BUILD)/xpic_rls_ihp.v: ref/sky130/synth.tcl $(REF_RTL) $(wildcard $(REF_RTL_DIR)/ihp/*.sv)
	mkdir -p $(REF_BUILD)
	REF_LIBERTY=$(IHP_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	REF_MACRO_LIBS="$(IHP_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(IHP_SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
	REF_WRAPPERS=$(REF_RTL_DIR)/ihp \
	REF_COMMON=$(REF_RTL_DIR) \
	REF_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	REF_PERIOD_PS=8510 \
	REF_TIE_HIGH="sg13g2_tiehi L_HI" \
	REF_TIE_LOW="sg13g2_tielo L_LO" \
	REF_REPORT=$(REF_BUILD)/ihp_stat.txt \
	REF_NETLIST=$@ \
	yosys -q -l $(REF_BUILD)/ihp_synth.log -c ref/sky130/synth.tcl

ref-synth: $(REF_BUILD)/xpic_rls_sky130.v

ref-ihp-synth: $(REF_BUILD)/xpic_rls_ihp.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
REF_SCRIPT_ENV = SOURCE_DIR=$(SOURCE_DIR) DESIGN_JSON=$(DESIGN_JSON)
REF_TRACES_ENV = $(REF_SCRIPT_ENV) TRACES_WORK=$(REF_BUILD)/traces SKY130_NETLIST=$(REF_BUILD)/xpic_rls_sky130.v

ref-bench: ref-synth
	$(REF_TRACES_ENV) bash scripts/compare_traces.sh bench

# The IHP flow netlist is compared once that flow has written it. Where
# REF_IHP_FALLBACK is empty, a missing flow netlist fails the comparison.
ref-traces: ref-synth $(if $(wildcard $(REF_IHP_NETLIST)),,$(REF_IHP_FALLBACK))
	$(REF_TRACES_ENV) IHP_NETLIST=$(if $(wildcard $(REF_IHP_NETLIST)),$(REF_IHP_NETLIST),$(REF_BUILD)/xpic_rls_ihp.v) \
	  bash scripts/compare_traces.sh traces

ref-wrappers:
	$(REF_SCRIPT_ENV) CHECK_WRAPPERS_WORK=$(REF_BUILD)/wrappers bash scripts/check_wrappers.sh

reset-x:
	$(REF_SCRIPT_ENV) RESET_X_WORK=$(REF_BUILD)/reset_x bash scripts/reset_x_check.sh

# ----------------------------------------------------------------------------
# Memory and clock gate map
# ----------------------------------------------------------------------------
# The IHP side must be the ORFS netlist, which keeps the wrapper modules.
# The stand-in netlist is flat and would leave the memory sizes unnamed.
REF_MAP_NETLISTS = --ihp $(CURDIR)/$(REF_IHP_NETLIST) --sky130 $(CURDIR)/$(REF_BUILD)/xpic_rls_sky130.v

memory-map: ref-synth
	$(PYTHON) scripts/gen_memory_map.py $(REF_MAP_NETLISTS)

ref-memory-map: ref-synth
	$(PYTHON) scripts/gen_memory_map.py --check $(REF_MAP_NETLISTS)

# The bench and the trace comparison write the same cell models in their
# work folder, so the checks run one after another under a parallel make.
.NOTPARALLEL: ref-checks

ref-checks: ref-wrappers reset-x ref-bench ref-traces ref-memory-map
