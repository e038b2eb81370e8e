# ============================================================================
# netlist_json.tcl : flat JSON netlist with OpenROAD's instance names
# ============================================================================

yosys -import

read_liberty -lib $::env(RESEND_CELL_LIB)
foreach lib $::env(RESEND_MACRO_LIBS) {
  read_liberty -lib $lib
}
read_verilog $::env(RESEND_NETLIST)
hierarchy -top xpic_rls
setattr -mod -unset keep_hierarchy *
flatten -separator /
write_json $::env(RESEND_JSON)
