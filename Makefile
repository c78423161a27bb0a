# ============================================================================
# Makefile   build and check targets of loure-tical
# ============================================================================

FLOW_WORK   := $(CURDIR)/build/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_CORES  ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

FLOW_VARIANT ?= base
RESULTS      := $(FLOW_WORK)/results/sky130hd/loure_tical/$(FLOW_VARIANT)
LOGS         := $(FLOW_WORK)/logs/sky130hd/loure_tical/$(FLOW_VARIANT)
KIT_VIEWS    := $(FLOW_WORK)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all kit synth floorplan place cts route final clean-flow
.PHONY: ci-flow ci-flow-fault check-floorplan check-floorplan-fault
.PHONY: ci model bench bench-assert mutants coverage fourstate fourstate-fault early signoff
.PHONY: scan-shift scan-shift-fault clock-tree clock-tree-fault views

all: place

SIGNOFF_CONFIG := signoff/loure_tical.toml

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

kit: $(KIT_VIEWS)

$(KIT_VIEWS): flow/kit_views.py
	python3 flow/kit_views.py --out $(FLOW_WORK)/kit

synth: kit
	$(ORFS) synth

floorplan: kit
	$(ORFS) floorplan

place: kit
	$(ORFS) place

cts: kit
	$(ORFS) cts

route: kit
	$(ORFS) route

final: kit
	$(ORFS) finish

clean-flow:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Flow through global placement, then each mode's constraints, the macros and
# the supplies are checked on its database.
CI_ODB = $(RESULTS)/3_3_place_gp.odb

ci-flow: kit
	$(ORFS) 3_3_place_gp
	@status=0; \
	for mode in flow func shift; do \
	  CHECK_MODE=$$mode CHECK_ODB=$(CI_ODB) openroad -exit -no_init -threads $(FLOW_CORES) \
	    scripts/ci_flow_check.tcl > $(LOGS)/ci_flow_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(LOGS)/ci_flow_$$mode.log; \
	done; \
	exit $$status

CHECK_ODB ?= $(RESULTS)/3_place.odb

# The check must fail on a constraint that names no port.
ci-flow-fault:
	! CHECK_MODE=func CHECK_SDC=tests/faults/unmatched_port.sdc CHECK_ODB=$(CI_ODB) \
	    openroad -exit -no_init -threads $(FLOW_CORES) scripts/ci_flow_check.tcl

check-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py \
	    --odb $(CHECK_ODB) --config $(FLOW_CONFIG)

# The check must fail on settings that break the targets.
check-floorplan-fault:
	! openroad -exit -no_init -python scripts/check_floorplan.py \
	    --odb $(CHECK_ODB) --config tests/faults/floorplan_settings.mk

# ----------------------------------------------------------------------------
# Model, bench and own checks
# ----------------------------------------------------------------------------

model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/bench

# The same bench with the RTL's chip-select assertions compiled in
bench-assert:
	bash scripts/bench_assert.sh build/assert

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out build/signoff/coverage

fourstate:
	bash scripts/fourstate.sh build/fourstate

# The four-state check must fail on RTL whose read data lose their reset.
FAULT_COPY := build/fault_fourstate

fourstate-fault:
	rm -rf $(FAULT_COPY)
	mkdir -p $(FAULT_COPY)
	cp -r rtl scripts tests design.json $(FAULT_COPY)/
	cd $(FAULT_COPY) && patch -p1 -s < tests/faults/ctl_rdata_no_reset.patch
	cd $(FAULT_COPY) && ! bash scripts/fourstate.sh build/fourstate > fourstate.out 2>&1
	grep -q '^FOURSTATE MISS' $(FAULT_COPY)/fourstate.out
	@echo "fourstate-fault: the check failed on the deliberate bad input, as it must"

# The chip-select assertion must fail on RTL whose averager writes with its
# gate closed.
ASSERT_COPY := build/assert_fault

.PHONY: bench-assert-fault
bench-assert-fault:
	rm -rf $(ASSERT_COPY)
	mkdir -p $(ASSERT_COPY)
	cp -r rtl scripts tests tb design.json $(ASSERT_COPY)/
	cd $(ASSERT_COPY) && patch -p1 -s < tests/faults/averager_write_gate_closed.patch
	cd $(ASSERT_COPY) && ! bash scripts/bench_assert.sh build/assert > bench_assert.out 2>&1
	grep -q 'gate_closed_write' $(ASSERT_COPY)/build/assert/*.log
	@echo "bench-assert-fault: the assertion failed on the deliberate bad input, as it must"

SCAN_ODB ?= $(RESULTS)/6_final.odb

scan-shift:
	bash scripts/scan_shift.sh $(SCAN_ODB) build/scan

# The shift must fail on a copy of the database with chain 3 cut.
SCAN_FAULT := build/scan/fault

scan-shift-fault:
	mkdir -p $(SCAN_FAULT)
	SCAN_ODB=$(SCAN_ODB) FAULT_ODB=$(SCAN_FAULT)/cut.odb \
	    openroad -exit -no_init -threads 3 tests/faults/scan_cut_chain.tcl > $(SCAN_FAULT)/cut.log 2>&1
	! bash scripts/scan_shift.sh $(SCAN_FAULT)/cut.odb $(SCAN_FAULT) > $(SCAN_FAULT)/shift.out 2>&1
	grep -q '^SCAN chain 3 length [0-9]* FAIL (broken in the database, [0-9]* of' $(SCAN_FAULT)/shift.out
	grep -q '^SCAN FAIL$$' $(SCAN_FAULT)/shift.out
	@echo "scan-shift-fault: the check failed on the deliberate bad input, as it must"

# Insertion delay and skew of smp_clk, SRAM clock pins included, at each
# corner. CLOCK_SPEF_DIR names a folder of CORNER.spef files to use.
CLOCK_ODB    ?= $(RESULTS)/6_final.odb
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

clock-tree:
	@mkdir -p build/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner \
	    $(if $(CLOCK_SPEF_DIR),CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef) \
	    openroad -exit -no_init -threads 4 scripts/clock_tree_check.tcl > build/clock/$$corner.log 2>&1 || status=1; \
	  grep -A2 '^CLOCK' build/clock/$$corner.log || { echo "CLOCK FAIL $$corner: no verdict"; status=1; }; \
	done; \
	exit $$status

# The check must fail with one SRAM clock pin made 2 ns late.
clock-tree-fault:
	@mkdir -p build/clock
	! CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=tt_025C_1v80 CLOCK_FAULT=tests/faults/clock_late_sram.tcl \
	    openroad -exit -no_init -threads 4 scripts/clock_tree_check.tcl > build/clock/fault.log 2>&1
	grep -q '^CLOCK FAIL tt_025C_1v80 sinks' build/clock/fault.log
	@echo "clock-tree-fault: the check failed on the deliberate bad input, as it must"

# Hand-off views of the routed block, from the sign-off run's parasitics
VIEWS_OUT  := build/views
VIEWS_SPEF  = $(SIGNOFF_OUT)/parasitics

views:
	@mkdir -p $(VIEWS_OUT)
	for corner in $(CLOCK_CORNERS); do \
	  VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_CORNER=$$corner VIEWS_MODE=func VIEWS_SPEF=$(VIEWS_SPEF)/$$corner.spef \
	    VIEWS_OUT=$(VIEWS_OUT) openroad -exit -no_init -threads 4 scripts/write_views.tcl > $(VIEWS_OUT)/$$corner.log 2>&1 || exit 1; \
	  cp $(VIEWS_SPEF)/$$corner.spef $(VIEWS_OUT)/loure_tical_$$corner.spef; \
	done
	VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_CORNER=tt_025C_1v80 VIEWS_MODE=shift VIEWS_SPEF=$(VIEWS_SPEF)/tt_025C_1v80.spef \
	  VIEWS_OUT=$(VIEWS_OUT) openroad -exit -no_init -threads 4 scripts/write_views.tcl > $(VIEWS_OUT)/shift.log 2>&1
	cp $(RESULTS)/6_final.gds $(VIEWS_OUT)/loure_tical.gds
	ls $(VIEWS_OUT)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_ODB) -j 8 --out build/signoff/early

# The whole sign-off from the netlist to the GDS, then the project's own
# checks. A failing step does not stop the others.
SIGNOFF_OUT   := build/signoff/loure_tical
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := scan-shift scan-shift-fault clock-tree clock-tree-fault \
               fourstate fourstate-fault check-floorplan check-floorplan-fault

signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$target CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || { echo "MISS $$target"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model bench mutants coverage bench-assert bench-assert-fault fourstate fourstate-fault ci-flow ci-flow-fault early
	$(MAKE) check-floorplan CHECK_ODB=$(CI_ODB)
	$(MAKE) check-floorplan-fault CHECK_ODB=$(CI_ODB)
