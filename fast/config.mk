# ============================================================================
# config.mk : ORFS settings of release 1.5, the 125 MHz grade
# ============================================================================

FAST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(FAST_ROOT)/spare/config.mk

export XPIC_FAST_DIR = $(FAST_ROOT)/fast

# Sources
export VERILOG_FILES = $(sort $(wildcard $(FAST_ROOT)/build/xpic_rls_fast/src/rtl/*.sv)) \
                       $(sort $(wildcard $(FAST_ROOT)/build/xpic_rls_fast/src/rtl/ihp/*.sv))

# ============================================================================
# Core period
# ============================================================================
# The constraint files read the period from XPIC_CORE_PERIOD, and the
# crossing and core reset bounds follow it.
export XPIC_CORE_PERIOD       = 8.0
export ABC_CLOCK_PERIOD_IN_PS = 8000
