# ============================================================================
# fast.mk : release 1.5 sources and layout, the 125 MHz grade
# ============================================================================

FAST_DIR      := $(CURDIR)/fast
FAST_OUT      ?= $(CURDIR)/build/xpic_rls_fast
FAST_SRC       = $(FAST_OUT)/src
FAST_CONFIG   := signoff/xpic_rls_fast.toml
FAST_PATCHES   = $(FREEZE_PATCHES) $(sort $(wildcard $(FAST_DIR)/*.patch))
FAST_SETTINGS := fast/config.mk $(SPARE_SETTINGS) \
                 $(addprefix flow/constraints/,xpic_rls_flow.sdc xpic_rls_func.sdc xpic_rls.sdc)
FAST_CORES    ?= 8

# ----------------------------------------------------------------------------
# Release 1.2 targets on the release 1.5 sources and settings
# ----------------------------------------------------------------------------
# Every lp-* target of lp/lp.mk runs as fast-* in the variant fast, with the
# patches of releases 1.1 to 1.5 applied in that order.
FAST_LP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
          LP_VARIANT=fast LP_OUT=$(FAST_OUT) LP_CONFIG_MK=$(FAST_DIR)/config.mk \
          LP_CONFIG=$(FAST_CONFIG) LP_PATCHES="$(FAST_PATCHES)" LP_SETTINGS="$(FAST_SETTINGS)" \
          FLOW_CORES=$(FAST_CORES)

FAST_STAGES := sources synth floorplan place place-timing cts grt route finish \
               eco clock-balance power-recovery final

.PHONY: $(addprefix fast-,$(FAST_STAGES))

$(addprefix fast-,$(FAST_STAGES)): fast-%:
	$(FAST_LP) lp-$*
