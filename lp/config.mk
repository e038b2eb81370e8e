# ============================================================================
# config.mk : ORFS settings of release 1.2, power recovery
# ============================================================================

LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(LP_ROOT)/flow/config.mk

export XPIC_LP_DIR = $(LP_ROOT)/lp

# Sources
export VERILOG_FILES = $(sort $(wildcard $(LP_ROOT)/build/xpic_rls_lp/src/rtl/*.sv)) \
                       $(sort $(wildcard $(LP_ROOT)/build/xpic_rls_lp/src/rtl/ihp/*.sv))

# ============================================================================
# Clock tree
# ============================================================================
# The tree is built as in release 1.0 but without balancing load cells, then
# clock_resize.tcl takes each buffer down to the smallest size that keeps
# slew within XPIC_CLOCK_SLEW and every sink below it within
# XPIC_CLOCK_LATEST (ns, slow corner, before derate). No buffer makes a
# sink later than the builder left it.
#
# The latest sink of the release 1.2 tree is a weight register behind its
# gate at 2.594 ns in this estimate, which read release 1.0's latest sink
# 0.32 ns later than its routed tree. A limit of 2.58 ns lets the free
# branches grow towards that sink without passing it, so skew shrinks while
# insertion stays where the builder put it (trials lp_l2.50 and lp_l2.58 on
# the 1.2 placement). 2.42 ns, chosen on release 1.0's placement, kept 590
# buffers at sg13g2_buf_16 here against 43.
export XPIC_CTS_DUMMY_LOADS  = 0
export XPIC_CLOCK_RESIZE_TCL = $(LP_ROOT)/lp/clock_resize.tcl
export XPIC_CLOCK_SIZES      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export XPIC_CLOCK_SLEW       = 0.12
export XPIC_CLOCK_LATEST     = 2.58

# ============================================================================
# ECO
# ============================================================================
# lp/clock_balance.tcl balances the routed tree before the ECO, so the ECO
# moves no clock pin. In run lpa its moves hung leaf buffers below other leaf
# buffers and left one tree buffer without a load. The power recovery step
# after the ECO repairs slew and capacitance on extracted wires, so the ECO's
# own repair is left out. On the balanced tree of run lpb it stopped with
# RSZ-0074, on a net whose global route reached 1 of its 8 pins after the
# setup repair had resized cells.
export XPIC_ECO_CLOCK_MOVES   = 0
export XPIC_ECO_REPAIR_DESIGN = 0
