# ============================================================================
# spare.mk   spare-cell reach and the checks' spare faults
# ============================================================================

SPARE_ODB   ?= $(RESULTS_1_2)/3_3_place_gp.odb
SPARE_OUT   ?= build/spare
SPARE_FAULT := $(SPARE_OUT)/fault

.PHONY: spare-reach spare-reach-fault ci-flow-spare-fault

# Every spare type within 150 um of every design flop, inputs tied and
# outputs open
spare-reach:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	openroad -exit -no_init -python scripts/spare_reach.py --odb $(SPARE_ODB) > $(SPARE_OUT)/reach.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|SPARE)' $(SPARE_OUT)/reach.log || echo "SPARE FAIL: no verdict, see $(SPARE_OUT)/reach.log"; \
	grep -q '^SPARE PASS$$' $(SPARE_OUT)/reach.log || status=1; \
	exit $$status

# The check must fail on a copy of the database with the xor2 spares
# removed within 200 um of the flop nearest the core centre.
spare-reach-fault:
	@mkdir -p $(SPARE_FAULT)
	rm -f $(SPARE_FAULT)/gap.odb
	SPARE_ODB=$(SPARE_ODB) FAULT_ODB=$(SPARE_FAULT)/gap.odb \
	    openroad -exit -no_init -threads 3 tests/faults/spare_gap.tcl > $(SPARE_FAULT)/gap.log 2>&1
	! openroad -exit -no_init -python scripts/spare_reach.py --odb $(SPARE_FAULT)/gap.odb > $(SPARE_FAULT)/reach.out 2>&1
	grep '^FAIL  reach xor2_1 .* farthest flop *[0-9.]* um (limit 150) at ' $(SPARE_FAULT)/reach.out
	grep -q '^SPARE FAIL$$' $(SPARE_FAULT)/reach.out
	@echo "spare-reach-fault: the check failed on the deliberate bad input, as it must"

# The spare pins are set apart in check_setup, and a design flop without a
# clock must still fail it.
ci-flow-spare-fault:
	@mkdir -p $(SPARE_FAULT)
	rm -f $(SPARE_FAULT)/unclocked.odb
	SPARE_ODB=$(SPARE_ODB) FAULT_ODB=$(SPARE_FAULT)/unclocked.odb \
	    openroad -exit -no_init -threads 3 tests/faults/flop_clock_open.tcl > $(SPARE_FAULT)/unclocked.log 2>&1
	! CHECK_MODE=func CHECK_ODB=$(SPARE_FAULT)/unclocked.odb openroad -exit -no_init -threads 2 \
	    scripts/ci_flow_check.tcl > $(SPARE_FAULT)/ci_flow.out 2>&1
	@flop=$$(sed -n 's/^\[INFO FLW-0959\] Clock of \(.*\) disconnected\.$$/\1/p' $(SPARE_FAULT)/unclocked.log); \
	test -n "$$flop" || { echo "ci-flow-spare-fault: no flop named in $(SPARE_FAULT)/unclocked.log"; exit 1; }; \
	grep -F "FAIL  func: check_setup            Warning: There are " $(SPARE_FAULT)/ci_flow.out | \
	    grep -F "unclocked register/latch pins, first $$flop/CLK" || \
	    { echo "ci-flow-spare-fault: check_setup did not fail on $$flop/CLK"; exit 1; }
	@echo "ci-flow-spare-fault: the check failed on the deliberate bad input, as it must"

# The routed databases of the release under sign-off, each with its fault
.PHONY: spare-reach-base spare-reach-eco

spare-reach-base:
	@status=0; \
	$(MAKE) --no-print-directory spare-reach SPARE_ODB=$(BASE_RESULTS)/6_final.odb SPARE_OUT=$(RELEASE_OUT)/spare/base || status=1; \
	$(MAKE) --no-print-directory spare-reach-fault SPARE_ODB=$(BASE_RESULTS)/6_final.odb SPARE_OUT=$(RELEASE_OUT)/spare/base || status=1; \
	exit $$status

spare-reach-eco:
	@$(MAKE) --no-print-directory spare-reach SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_OUT=$(RELEASE_OUT)/spare/eco
