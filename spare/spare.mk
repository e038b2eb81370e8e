# ============================================================================
# spare.mk : release 1.3 sources and layout, on the release 1.2 flow
# ============================================================================

SPARE_DIR      := $(CURDIR)/spare
SPARE_OUT      ?= $(CURDIR)/build/xpic_rls_spare
SPARE_SRC       = $(SPARE_OUT)/src
SPARE_CONFIG   := signoff/xpic_rls_spare.toml
SPARE_PATCHES   = $(sort $(wildcard $(RESEND_DIR)/*.patch)) $(sort $(wildcard $(LP_DIR)/*.patch)) \
                  $(sort $(wildcard $(SPARE_DIR)/*.patch))
SPARE_SETTINGS := spare/config.mk $(LP_SETTINGS) $(addprefix spare/,floorplan.tcl spares.tcl version_keep.tcl \
                  macro_place_pre.tcl macro_place_post.tcl pdn_post.tcl)

# Release 1.3 runs at 8 threads, so that its layout and release 1.4's fit in
# one sign-off run of about five hours.
SPARE_CORES    ?= 8

# ----------------------------------------------------------------------------
# Release 1.2 targets on the release 1.3 sources and settings
# ----------------------------------------------------------------------------
# Every lp-* target of lp/lp.mk runs as spare-* in the variant spare, with the
# 1.1, 1.2 and 1.3 patches applied in that order.
SPARE_LP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
           LP_VARIANT=spare LP_OUT=$(SPARE_OUT) LP_CONFIG_MK=$(SPARE_DIR)/config.mk \
           LP_CONFIG=$(SPARE_CONFIG) LP_PATCHES="$(SPARE_PATCHES)" LP_SETTINGS="$(SPARE_SETTINGS)" \
           FLOW_CORES=$(SPARE_CORES)

SPARE_STAGES := sources vectors bench mutants synth floorplan place place-timing cts grt route finish \
                eco clock-balance power-recovery final final-image

.PHONY: $(addprefix spare-,$(SPARE_STAGES))

$(addprefix spare-,$(SPARE_STAGES)): spare-%:
	$(SPARE_LP) lp-$*
