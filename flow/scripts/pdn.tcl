# ============================================================================
# pdn.tcl : Metal1 rails, TopMetal1 straps and SRAM grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the
# chip and carries nothing of the block.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run north-south on Metal4. VSS! and four VDD! pins
# span the whole height, the other VDD! reaches only 38.8 um in from the pin
# edge, and VDDARRAY! runs from 45.5 um in to the far edge. Metal5 straps
# cross them and the TopMetal1 straps above take them to the block's grid.
# Every strap stays at least 20 um from the pin edge, which is left to the
# signal pins, their diodes and their access.
set sram_64x64  RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_512x64 RM_IHPSG13_1P_512x64_c2_bm_bist

# Bank B, pins south
define_pdn_grid -name bank_pins_south -macro -voltage_domains CORE -grid_over_boundary \
  -cells $sram_64x64 -orient {R0}
add_pdn_stripe  -grid bank_pins_south -layer Metal5 -width 3.00 -spacing 2.00 -pitch 12.00 \
  -offset 22.00 -number_of_straps 3
add_pdn_connect -grid bank_pins_south -layers {Metal4 Metal5}
add_pdn_connect -grid bank_pins_south -layers {Metal5 TopMetal1}

# Bank A, pins north
define_pdn_grid -name bank_pins_north -macro -voltage_domains CORE -grid_over_boundary \
  -cells $sram_64x64 -orient {MX}
add_pdn_stripe  -grid bank_pins_north -layer Metal5 -width 3.00 -spacing 2.00 -pitch 12.00 \
  -offset 4.00 -number_of_straps 3
add_pdn_connect -grid bank_pins_north -layers {Metal4 Metal5}
add_pdn_connect -grid bank_pins_north -layers {Metal5 TopMetal1}

# History SRAMs, pins north
define_pdn_grid -name history -macro -voltage_domains CORE -grid_over_boundary \
  -cells $sram_512x64 -orient {MX}
add_pdn_stripe  -grid history -layer Metal5 -width 3.00 -spacing 3.00 -pitch 18.00 \
  -offset 10.00 -number_of_straps 9
add_pdn_connect -grid history -layers {Metal4 Metal5}
add_pdn_connect -grid history -layers {Metal5 TopMetal1}
