# ============================================================================
# patch_timing.tcl : slack of the paths into and out of the patch
# ============================================================================

source $::env(XPIC_SCRIPTS)/parasitics.tcl
source $::env(XPIC_FREEZE_PATCH)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XPIC_ECO_DB)
plain_names

# The extraction of eco_timing.tcl for the same database and label
set stem $::env(RESULTS_DIR)/eco_$::env(XPIC_ECO_LABEL)
read_corner_spefs $stem
set ::clock_tree_built 1
set mode $::env(XPIC_MODE)
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls_$mode.sdc
read_sdc $::env(XPIC_CONSTRAINTS)/xpic_rls.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $stem

# ----------------------------------------------------------------------------
# Registers of the patch
# ----------------------------------------------------------------------------
# The new flops (as spares in release 1.4, as the flops that were patched in
# release 1.3) and the changed registers. Paths are taken to their data and
# scan inputs and from their clock pins.
set names {}
foreach entry $freeze_registers {
  lappend names [lindex $entry 1]
}
set cells {}
foreach name $names {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell]} {
    lappend cells $cell
  }
}
set ends {}
set starts {}
foreach cell $cells {
  foreach pin {D SCD} {
    lappend ends {*}[get_pins -quiet -of_objects $cell -filter "name == $pin"]
  }
  lappend starts {*}[get_pins -quiet -of_objects $cell -filter "name == CLK"]
}

set out [open $::env(XPIC_FREEZE_PATCH_TIMING) a]
foreach corner $::env(CORNERS) {
  foreach {check side} {setup max hold min} {
    set worst 1e30
    set where ""
    # Path ends are read before the next search, which frees them
    foreach {direction pins} [list -to $ends -from $starts] {
      foreach path [find_timing_paths -corner $corner -path_delay $side $direction $pins \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < $worst} {
          set worst $slack
          set where [get_full_name [get_property $path endpoint]]
        }
      }
    }
    puts $out [format "%-6s %-6s %-6s %-6s %9.3f  %s" $::env(XPIC_ECO_LABEL) $mode $corner $check $worst $where]
  }
}
close $out
