# ============================================================================
# config.mk : ORFS settings of release 1.2, power recovery
# ============================================================================

LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(LP_ROOT)/flow/config.mk

# Sources
export VERILOG_FILES = $(sort $(wildcard $(LP_ROOT)/build/xpic_rls_lp/src/rtl/*.sv)) \
                       $(sort $(wildcard $(LP_ROOT)/build/xpic_rls_lp/src/rtl/ihp/*.sv))
