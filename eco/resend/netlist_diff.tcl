# ============================================================================
# netlist_diff.tcl : registers whose next state differs between two netlists
# ============================================================================

yosys -import

set old_netlist $::env(RESEND_OLD_NETLIST)
set new_netlist $::env(RESEND_NEW_NETLIST)
set out_dir     $::env(RESEND_DIFF_DIR)
set cell_lib    $::env(RESEND_CELL_LIB)
set macro_libs  $::env(RESEND_MACRO_LIBS)
set unchanged   $::env(RESEND_UNCHANGED_MODULES)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Only modules whose RTL changed are compared. The others come from the same
# RTL through the same script, so they are kept as black boxes whose outputs
# join both designs as cut points. Their mapping can still differ, because
# the patch moves the names that Yosys numbers, and proving two mappings of
# a multiplier equal is out of reach. Cells take their Liberty functions, and
# names are flattened with a slash, as OpenROAD names the same instances.
proc read_flat {netlist name} {
  read_liberty -ignore_miss_func $::cell_lib
  foreach lib $::macro_libs {
    read_liberty -lib $lib
  }
  read_verilog $netlist
  hierarchy -top xpic_rls
  foreach module $::unchanged {
    blackbox "$module\$*"
  }
  setattr -mod -unset keep_hierarchy *
  flatten -separator /
  async2sync

  # Only register pins, ports and the pins of the black boxes keep their
  # names. Gates of the two netlists share names by chance, and a match
  # between two of them would join unrelated logic.
  select -set kept xpic_rls/w:*_reg/* xpic_rls/x:* %u
  foreach module $::unchanged {
    select -set kept @kept "xpic_rls/t:$module\$*" %x1 xpic_rls/w:* %i %u
  }
  yosys rename -hide xpic_rls/w:* @kept %d
  yosys rename xpic_rls $name
  design -stash $name
}

read_flat $old_netlist gold
read_flat $new_netlist gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Register inputs and outputs, proved one cycle deep
# ----------------------------------------------------------------------------
# Every other matched net joins the two designs as a cut point. Registers
# keep their names through synthesis, so a register of one netlist that the
# other lacks is new or removed. Such a register starts undefined, and the
# proof would take an undefined value as agreement, so it models them.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
tee -o $out_dir/equiv_status.txt equiv_status
