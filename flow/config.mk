# ============================================================================
# config.mk : ORFS settings for xpic_rls on IHP SG13G2
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# The SRAM views come from the kit itself, because the platform's copies of
# the Liberty files give A_DOUT a maximum capacitance of 6.4e-14 pF, which
# stops repair_design.
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS         = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME      = xpic_rls
export DESIGN_NICKNAME  = xpic_rls
export PLATFORM         = ihp-sg13g2

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/ihp/*.sv))
export XPIC_CONSTRAINTS = $(FLOW_DIR)/constraints
export XPIC_SCRIPTS     = $(FLOW_DIR)/scripts
export SDC_FILE         = $(XPIC_CONSTRAINTS)/xpic_rls_flow.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Both corners are loaded in every stage, so repair sees setup at slow and
# hold at fast as sign-off does.
export CORNERS = slow fast

# ============================================================================
# Synthesis
# ============================================================================
# synth.tcl keeps every module as a level of its own, so each cell's name
# starts with its unit's instance path.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8510
export XPIC_ABC_LIBERTY       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export XPIC_ADDER_MAP        ?= $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ============================================================================
# Floorplan
# ============================================================================
# The core and die are those fixed at RTL freeze. CORE_UTILIZATION only
# seeds the stock initialize_floorplan, which floorplan.tcl replaces. The
# channel height gives the north and middle bands the same density.
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 0.6667
export CORE_MARGIN        = 10
export XPIC_UTILIZATION   = 0.52
export XPIC_ASPECT        = 1.5
export XPIC_CORE_WIDTH    = 2124.96
export XPIC_CORE_HEIGHT   = 1417.50
export XPIC_MACRO_HALO    = 10
export XPIC_PIN_HALO      = 20
export XPIC_MACRO_SPACING = 20
export XPIC_CHANNEL       = 505
export XPIC_CORNER_WIDTH  = 170
# Middle band zones of the placed-design check, from the west edge. The
# first holds the APB registers, crossings and history control, the second
# the vectoring unit, and the filter takes the rest.
export XPIC_ZONE_WEST      = 200
export XPIC_ZONE_VECTORING = 820

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export PLACE_PINS_ARGS      = -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

export POST_TAPCELL_TCL   = $(FLOW_DIR)/scripts/scan_replace.tcl
export PDN_TCL            = $(FLOW_DIR)/scripts/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.60
# 0 leaves the global placer's result, which routes globally without
# overflow and with no net over an SRAM (run u). 1 moves each rotation cell
# into its region (regions.tcl), which overflowed global routing in runs q,
# r and s.
export XPIC_REGIONS          ?= 0
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_connect.tcl
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 0.03

# ============================================================================
# Clock tree
# ============================================================================
# Liberty's fanout limit of 8 binds clock nets too. In trial trees on run e's
# placement, buffers every 300 um left seven roots over 8 (clkbuf_0_clk_apb
# at 32). Buffers every 200 um left two, and every 150 um left two with
# 0.19 ns more insertion delay.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 50
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl

# ============================================================================
# Route and finish
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_setup.tcl
# Plain fill only, because decap cells next to some cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
