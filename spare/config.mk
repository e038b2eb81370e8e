# ============================================================================
# config.mk : ORFS settings of release 1.3, the base with spare cells
# ============================================================================

SPARE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(SPARE_ROOT)/lp/config.mk

export XPIC_SPARE_DIR = $(SPARE_ROOT)/spare

# Sources
export VERILOG_FILES = $(sort $(wildcard $(SPARE_ROOT)/build/xpic_rls_spare/src/rtl/*.sv)) \
                       $(sort $(wildcard $(SPARE_ROOT)/build/xpic_rls_spare/src/rtl/ihp/*.sv))

# ============================================================================
# Version field
# ============================================================================
export POST_SYNTH_TCL       = $(SPARE_ROOT)/spare/version_keep.tcl
export XPIC_VERSION_PATTERN = u_apb_regs*u_version*u_tie

# ============================================================================
# Spare cells
# ============================================================================
# 40 groups on an 8 x 5 grid of 265.6 x 283.5 um leave no point of the core
# more than 194 um from a group's centre. The dense zones are the APB
# registers, crossing and sequencer at the west end of the middle band, and
# the tap-load control at its east end, as run lpb placed them. They take
# 6 and 2 groups at half the grid's pitch. The keep-out holds the clock
# entry in the southwest corner and the trunk's way east along the south
# edge to the middle band. Groups stay XPIC_SPARE_MACRO_CLEARANCE um beyond
# every macro halo, clear of the cells that sit at the SRAM pin edges.
export POST_FLOORPLAN_TCL      = $(SPARE_ROOT)/spare/floorplan.tcl
export PRE_MACRO_PLACE_TCL     = $(SPARE_ROOT)/spare/macro_place_pre.tcl
export POST_MACRO_PLACE_TCL    = $(SPARE_ROOT)/spare/macro_place_post.tcl
export POST_PDN_TCL            = $(SPARE_ROOT)/spare/pdn_post.tcl
export XPIC_SPARE_GROUPS       = 48
export XPIC_SPARE_COLUMNS      = 8
export XPIC_SPARE_ROWS         = 5
export XPIC_SPARE_DENSE_ZONES  = 10 222 330 600  1900 600 2135 784
export XPIC_SPARE_KEEPOUTS     = 10 11 545 232
export XPIC_SPARE_MACRO_CLEARANCE = 30
export XPIC_SPARE_PATTERN      = spare_*
export XPIC_KEEP_DONT_TOUCH    = 1
