# ============================================================================
# sram_slew.mk   worst slew at the SRAM inputs, every corner
# ============================================================================

# SRAM_SLEW_ODB names the database and SRAM_SLEW_SPEF_DIR a folder of
# CORNER.spef files for it.
SRAM_SLEW_ODB      ?= $(BASE_RESULTS)/6_final.odb
SRAM_SLEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SRAM_SLEW_SDC      ?= constraints/func.sdc
SRAM_SLEW_LIMIT    ?= 0.5
SRAM_SLEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_SLEW_OUT      ?= $(RELEASE_OUT)/sramslew

.PHONY: sram-slew sram-slew-fault

sram-slew:
	@mkdir -p $(SRAM_SLEW_OUT)
	@status=0; \
	for corner in $(SRAM_SLEW_CORNERS); do \
	  log=$(SRAM_SLEW_OUT)/$$corner.log; \
	  SRAM_SLEW_ODB=$(SRAM_SLEW_ODB) SRAM_SLEW_CORNER=$$corner SRAM_SLEW_SPEF=$(SRAM_SLEW_SPEF_DIR)/$$corner.spef \
	    SRAM_SLEW_SDC=$(SRAM_SLEW_SDC) SRAM_SLEW_LIMIT=$(SRAM_SLEW_LIMIT) \
	    openroad -exit -no_init -threads 4 scripts/sram_slew.tcl > $$log 2>&1 || status=1; \
	  grep '^SRAM SLEW' $$log || echo "SRAM SLEW FAIL $$corner: no verdict"; \
	  grep -q "^SRAM SLEW PASS $$corner$$" $$log || status=1; \
	done; \
	exit $$status

# The check must fail where the limit is set below the slews that the
# database has, here 0.1 ns at ss.
sram-slew-fault:
	@mkdir -p $(SRAM_SLEW_OUT)
	! SRAM_SLEW_ODB=$(SRAM_SLEW_ODB) SRAM_SLEW_CORNER=ss_100C_1v60 SRAM_SLEW_SPEF=$(SRAM_SLEW_SPEF_DIR)/ss_100C_1v60.spef \
	    SRAM_SLEW_SDC=$(SRAM_SLEW_SDC) SRAM_SLEW_LIMIT=0.1 \
	    openroad -exit -no_init -threads 4 scripts/sram_slew.tcl > $(SRAM_SLEW_OUT)/fault.log 2>&1
	grep -q '^SRAM SLEW ss_100C_1v60 pins 511 over_limit [1-9][0-9]* worst [0-9.]* at ' $(SRAM_SLEW_OUT)/fault.log
	grep -q '^SRAM SLEW FAIL ss_100C_1v60: [0-9]* of 511 pins over 0.1 ns$$' $(SRAM_SLEW_OUT)/fault.log
	@echo "sram-slew-fault: the check failed on a limit below the database's slews, as it must"
