# ============================================================================
# synth.tcl : Yosys synthesis of xpic_rls for one kit
# ============================================================================

yosys -import

set liberty    $::env(REF_LIBERTY)
set macro_libs $::env(REF_MACRO_LIBS)
set wrappers   [lsort [glob $::env(REF_WRAPPERS)/*.sv]]
set common     [lsort [glob [expr {[info exists ::env(REF_COMMON)] ? $::env(REF_COMMON) : "rtl"}]/*.sv]]
set dont_use   {}
foreach pattern $::env(REF_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------
read_liberty -lib $liberty
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_slang --top xpic_rls {*}$wrappers {*}$common
hierarchy -check -top xpic_rls

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top xpic_rls -flatten -booth
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $liberty {*}$dont_use
opt -purge
abc -liberty $liberty -D $::env(REF_PERIOD_PS) {*}$dont_use
opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$::env(REF_TIE_HIGH) -locell {*}$::env(REF_TIE_LOW)
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set stat_libs [list -liberty $liberty]
foreach lib $macro_libs {
  lappend stat_libs -liberty $lib
}
tee -o $::env(REF_REPORT) stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(REF_NETLIST)
