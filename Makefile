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

early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_ODB) -j 8 --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model bench mutants bench-assert fourstate fourstate-fault ci-flow ci-flow-fault early
	$(MAKE) check-floorplan CHECK_ODB=$(CI_ODB)
	$(MAKE) check-floorplan-fault CHECK_ODB=$(CI_ODB)
