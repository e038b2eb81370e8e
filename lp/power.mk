# ============================================================================
# power.mk : power breakdown of a sign-off run
# ============================================================================

# The sign-off run's folder and the database that it read
POWER_SIGNOFF ?= build/signoff/lp
POWER_ODB     ?= build/xpic_rls_lp/final.odb
POWER_OUT     ?= build/power_breakdown

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(POWER_OUT)
	NETWORK_ODB=$(POWER_ODB) NETWORK_OUT=$(POWER_OUT)/clock_network.tsv \
	  openroad -no_splash -no_init -exit -threads 2 lp/clock_network.tcl > $(POWER_OUT)/clock_network.log 2>&1 \
	  || { tail -n 20 $(POWER_OUT)/clock_network.log; exit 1; }
	$(PYTHON) lp/power_breakdown.py $(POWER_SIGNOFF)/report.json $(POWER_SIGNOFF)/power/instances.tsv \
	  $(POWER_OUT)/clock_network.tsv | tee $(POWER_OUT)/breakdown.txt
