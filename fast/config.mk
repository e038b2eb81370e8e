# ============================================================================
# config.mk : ORFS settings of release 1.5, the 125 MHz grade
# ============================================================================

FAST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(FAST_ROOT)/spare/config.mk

export XPIC_FAST_DIR = $(FAST_ROOT)/fast

# Sources, from the copy that fast.mk names
XPIC_FAST_SRC ?= $(FAST_ROOT)/build/xpic_rls_fast/src
export VERILOG_FILES = $(sort $(wildcard $(XPIC_FAST_SRC)/rtl/*.sv)) \
                       $(sort $(wildcard $(XPIC_FAST_SRC)/rtl/ihp/*.sv))

# ============================================================================
# Core period and constraints
# ============================================================================
# The constraint files read the period from XPIC_CORE_PERIOD, and the
# crossing and core reset bounds follow it. The flow's constraints of
# release 1.5 add one exception to the common ones, so every stage reads
# them from fast/constraints.
export XPIC_CORE_PERIOD       = 8.0
export ABC_CLOCK_PERIOD_IN_PS = 8000
export XPIC_CONSTRAINTS       = $(FAST_ROOT)/fast/constraints
