# ============================================================================
# synth.tcl : Yosys synthesis with units and register names kept
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse synthesis, one netlist module per RTL module
# ----------------------------------------------------------------------------
# Every module stays a level of its own, so each cell's name starts with its
# unit's instance path once OpenROAD links the netlist flat. Multipliers are
# Booth encoded, and wide adders take the prefix network of XPIC_ADDER_MAP.
set adder_map {}
if {$::env(XPIC_ADDER_MAP) ne ""} {
  set adder_map [list -extra-map $::env(XPIC_ADDER_MAP)]
}
synth -top $::env(DESIGN_NAME) -run :coarse
keep_hierarchy

# Every register is kept until the flops are mapped, because opt_merge joins
# registers with equal inputs and the proof against the RTL then finds no
# partner for them. fsm is off, since it recodes the select registers and its
# fsm_extract crashes on kept ones.
yosys proc
setattr -set keep 1 {t:$*dff*}
synth -top $::env(DESIGN_NAME) -flatten -booth -nofsm -run coarse:fine {*}$adder_map
synth -top $::env(DESIGN_NAME) -run fine: -noabc {*}$adder_map

chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Each flop takes the name of the register bit it drives (weight_q[3]_reg),
# which equivalence, scan stitching and the floorplan check rely on.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Released here, so the mapping's opt still removes flops that nothing reads
setattr -unset keep {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ABC maps for delay against the slow corner's Liberty at the core period.
# Its stock script (with fraig, scorr and dc2) took eleven minutes on this
# design and this one a minute and a half, with 2% more area and better
# placed slack.
set period $::env(ABC_CLOCK_PERIOD_IN_PS)
log_cmd abc -liberty $::env(XPIC_ABC_LIBERTY) {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $period \
  -script "+strash;&get,-n;&dch,-f;&nf,-D,$period;&put;buffer;upsize,-D,$period;dnsize,-D,$period;stime,-p"
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
