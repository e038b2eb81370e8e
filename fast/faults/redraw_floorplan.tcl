# ============================================================================
# redraw_floorplan.tcl : deliberate test bug, release 1.5 floorplan off target
# ============================================================================

# OpenROAD takes the aspect ratio as height over width.
set odb build/flow/results/ihp-sg13g2/xpic_rls/fast/2_1_floorplan.odb
read_db $odb
initialize_floorplan -utilization $::env(FAULT_UTILIZATION) -aspect_ratio $::env(FAULT_ASPECT_RATIO) \
  -core_space 10 -site CoreSite

# Written beside the database and renamed over it, so that a linked copy of
# the build is never written through.
write_db $odb.new
file rename -force $odb.new $odb
