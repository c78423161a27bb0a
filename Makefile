# ============================================================================
# Makefile   build and check targets of loure-tical
# ============================================================================

FLOW_WORK   := $(CURDIR)/build/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_CORES  ?= 8

# The flow's base variant is release 1.0's base, built from the 1.0 RTL kept
# in release/1.0. In release 1.1.1, logic revision 1.1 reaches the layout as
# a functional ECO on that routed database. Release 1.2 takes the RTL in rtl/
# (the 1.1 logic with the control port mended) through the whole flow
# (variant v12).
RELEASE_1_0 := release/1.0
BASE_FILES   = $(shell python3 -c "import json; print(' '.join('$(CURDIR)/$(RELEASE_1_0)/' + f for f in json.load(open('design.json'))['files']))")

# Release 1.1.1's RTL and bench, kept in release/1.1 since the control port
# was mended for release 1.2
FILES_1_1    = $(shell python3 -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('release/1.1/design.json'))['files']))")

ORFS_RTL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
ORFS     = $(ORFS_RTL) $(if $(filter base,$(FLOW_VARIANT)),VERILOG_FILES="$(BASE_FILES)")

FLOW_VARIANT ?= base
RESULTS      := $(FLOW_WORK)/results/sky130hd/loure_tical/$(FLOW_VARIANT)

# Routed databases of the 1.1 revisions: the base (functional ECO) and the
# north revision (I/O ECO on it)
FUNC_RESULTS := build/func/flow/results/sky130hd/loure_tical/func
LOGS         := $(FLOW_WORK)/logs/sky130hd/loure_tical/$(FLOW_VARIANT)
KIT_VIEWS    := $(FLOW_WORK)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all kit synth floorplan place cts route final clean-flow
.PHONY: ci-flow ci-flow-fault check-floorplan check-floorplan-fault
.PHONY: ci model bench bench-assert mutants coverage fourstate fourstate-fault early signoff signoff-base
.PHONY: scan-shift scan-shift-fault clock-tree clock-tree-fault views

all: place

SIGNOFF_CONFIG = $(SIGNOFF_DIR)/loure_tical.toml

# ----------------------------------------------------------------------------
# Release under sign-off
# ----------------------------------------------------------------------------

# The sign-off and own-check targets judge release 1.2 unless RELEASE = 1.1
# names release 1.1.1's databases, whose outputs keep their old folders.
RELEASE ?= 1.2

ifeq ($(RELEASE),1.1)
BASE_RESULTS      = $(FUNC_RESULTS)
BASE_SYNTH_ODB    = $(SYNTH_1_1_ODB)
BASE_PLACED       = $(RESULTS)/3_place.odb
BASE_CHAIN_SPREAD = 10
RELEASE_OUT       = build
SIGNOFF_DIR       = signoff/release_1_1
ECO_CONFIG        = $(FLOW_CONFIG)
RELEASE_OWN_SPEF  = patch-timing
RELEASE_OWN_FREE  = func-wires
RELEASE_ECO_OWN   =
else ifeq ($(RELEASE),1.2)
BASE_RESULTS      = $(RESULTS_1_2)
BASE_SYNTH_ODB    = $(RESULTS_1_2)/1_synth.odb
BASE_PLACED       = $(RESULTS_1_2)/3_place.odb
BASE_CHAIN_SPREAD = 1
RELEASE_OUT       = build/1.2
SIGNOFF_DIR       = signoff
ECO_CONFIG        = $(CONFIG_1_2)
RELEASE_OWN_SPEF  =
RELEASE_OWN_FREE  = spare-reach-base
RELEASE_ECO_OWN   = spare-reach-eco
else
$(error RELEASE is 1.2 or 1.1, not $(RELEASE))
endif

include mk/sram_slew.mk
include mk/unit.mk
include mk/spare.mk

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
# Release 1.2
# ----------------------------------------------------------------------------

# The 1.1 RTL through the whole flow on release 1.0's floorplan, with spare
# cell islands placed after global placement
CONFIG_1_2  := $(CURDIR)/flow/config_1_2.mk
RESULTS_1_2 := $(FLOW_WORK)/results/sky130hd/loure_tical/v12
LOGS_1_2    := $(FLOW_WORK)/logs/sky130hd/loure_tical/v12
REPORTS_1_2 := $(FLOW_WORK)/reports/sky130hd/loure_tical/v12
ORFS_1_2     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG_1_2) WORK_HOME=$(FLOW_WORK) \
               NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=v12

.PHONY: place-1.2 final-1.2

place-1.2: kit
	$(ORFS_1_2) place

final-1.2: kit
	$(ORFS_1_2) finish

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Release 1.2's flow through global placement and its spare islands, then
# each mode's constraints, the macros and the supplies are checked on its
# database.
CI_ODB = $(RESULTS_1_2)/3_3_place_gp.odb

ci-flow: ci-place
	$(MAKE) --no-print-directory ci-flow-check

ci-flow-check:
	@status=0; \
	for mode in flow func shift; do \
	  sdc=constraints/$$mode.sdc; [ $$mode = flow ] && sdc=constraints/flow_1_2.sdc; \
	  CHECK_MODE=$$mode CHECK_SDC=$$sdc CHECK_ODB=$(CI_ODB) openroad -exit -no_init -threads 2 \
	    scripts/ci_flow_check.tcl > $(LOGS_1_2)/ci_flow_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(LOGS_1_2)/ci_flow_$$mode.log; \
	done; \
	exit $$status

ci-place: kit
	$(ORFS_1_2) 3_3_place_gp

CHECK_ODB ?= $(RESULTS)/3_place.odb

# The check must fail on a constraint that names no port.
ci-flow-fault:
	! CHECK_MODE=func CHECK_SDC=tests/faults/unmatched_port.sdc CHECK_ODB=$(CI_ODB) \
	    openroad -exit -no_init -threads 2 scripts/ci_flow_check.tcl

# CHECK_SYNTH names the synthesized database, CHECK_COR_SIDE the edge of the
# cor_* pins (north in the ECO revision).
CHECK_COR_SIDE ?= east

# The flow stitches the smp_clk chains to within one flop of each other. The
# functional ECO of 1.1 inserts its 17 flops beside their neighbours, 10 of
# them into chain 2 (541 flops against 531 to 534), so the 1.1 revisions are
# judged with a spread of 10 (CHECK_CHAIN_SPREAD), as runs/17 states.
CHECK_CHAIN_SPREAD ?= 1

check-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py \
	    --odb $(CHECK_ODB) --config $(FLOW_CONFIG) --cor-side $(CHECK_COR_SIDE) $(if $(CHECK_SYNTH),--synth $(CHECK_SYNTH)) \
	    --chain-spread $(CHECK_CHAIN_SPREAD)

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

# The same bench with the RTL's chip-select assertions and the gate watch
bench-assert:
	bash scripts/bench_assert.sh build/assert

MUTANT_JOBS ?= 8

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out build/signoff/coverage

fourstate:
	bash scripts/fourstate.sh build/fourstate

# The four-state check must fail on RTL whose read data lose their reset
# (in the functional start), and on RTL whose test-mode reset bypass drives no
# reset (in the test-mode start).
FAULT_COPY := build/fault_fourstate

fourstate-fault:
	rm -rf $(FAULT_COPY)
	for fault in ctl_rdata_no_reset:functional_start test_bypass_no_reset:test_start; do \
	  patch=$${fault%%:*}; run=$${fault##*:}; copy=$(FAULT_COPY)/$$patch; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl scripts tests design.json $$copy/ || exit 1; \
	  (cd $$copy && patch -p1 -s < tests/faults/$$patch.patch) || exit 1; \
	  if (cd $$copy && bash scripts/fourstate.sh build/fourstate > fourstate.out 2>&1); then \
	    echo "fourstate-fault: $$patch passed the check"; exit 1; fi; \
	  grep -q "^fourstate $$run: no PASS line" $$copy/fourstate.out || exit 1; \
	  grep -q '^FOURSTATE MISS' $$copy/build/fourstate/run_$$run.log || exit 1; \
	  echo "fourstate-fault: $$patch failed the $$run run, as it must"; \
	done

# Clock gate proof of the averager. The proof must fail with a counterexample
# on the missed count when the averager counts markers outside ACCUMULATE,
# and must fail undecided when DRAIN is cut to one cycle, whose counterexample
# lies beyond the base case.
GATE_FAULT := build/gate_proof/fault

.PHONY: gate-proof gate-proof-fault

gate-proof:
	bash scripts/gate_proof/gate_proof.sh build/gate_proof

gate-proof-fault:
	rm -rf $(GATE_FAULT)
	for fault in averager_missed_outside_accumulate:'^GATE PROOF counterexample port_missed at step [0-9]' \
	             averager_write_gate_closed:'^GATE PROOF undecided: induction step fails'; do \
	  patch=$${fault%%:*}; text=$${fault#*:}; copy=$(GATE_FAULT)/$$patch; \
	  mkdir -p $$copy/scripts && cp -r rtl $$copy/ && cp -r scripts/gate_proof $$copy/scripts/ || exit 1; \
	  patch -p1 -s -d $$copy < tests/faults/$$patch.patch || exit 1; \
	  if bash $$copy/scripts/gate_proof/gate_proof.sh $$copy/build > $$copy/gate_proof.out 2>&1; then \
	    echo "gate-proof-fault: $$patch passed the proof"; exit 1; fi; \
	  grep -q "$$text" $$copy/gate_proof.out || exit 1; \
	  grep -q '^GATE PROOF FAIL$$' $$copy/gate_proof.out || exit 1; \
	  echo "gate-proof-fault: $$patch failed the proof, as it must"; \
	done

# Each chip-select assertion, and the gate watch, must fail on RTL broken for
# it. A fault gives its patch and the text that its failure must print.
ASSERT_FAULTS := $(addprefix bench-assert-fault-,write read log gate swapcount reset)

bench-assert-fault-write: FAULT_PATCH = averager_write_gate_closed.patch
bench-assert-fault-write: FAULT_TEXT  = gate_closed_write
bench-assert-fault-read:  FAULT_PATCH = averager_read_gate_closed.patch
bench-assert-fault-read:  FAULT_TEXT  = gate_closed_read
bench-assert-fault-log:   FAULT_PATCH = estimator_log_gate_closed.patch
bench-assert-fault-log:   FAULT_TEXT  = gate_closed_log
bench-assert-fault-gate:  FAULT_PATCH = averager_gate_open.patch
bench-assert-fault-gate:  FAULT_TEXT  = averager gated clock rose
bench-assert-fault-swapcount: FAULT_PATCH = swap_count_double_step.patch
bench-assert-fault-swapcount: FAULT_TEXT  = 0x0008 read 0x
bench-assert-fault-reset:  FAULT_PATCH = ctl_done_cleared_by_reset.patch
bench-assert-fault-reset:  FAULT_TEXT  = result_changed_under_ack

.PHONY: bench-assert-fault $(ASSERT_FAULTS)

# Two builds at a time, each on 3 threads, to keep CI short
bench-assert-fault:
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(ASSERT_FAULTS)

$(ASSERT_FAULTS): bench-assert-fault-%:
	rm -rf build/assert_fault_$*
	mkdir -p build/assert_fault_$*
	cp -r rtl scripts tests tb design.json build/assert_fault_$*/
	cd build/assert_fault_$* && patch -p1 -s < tests/faults/$(FAULT_PATCH)
	cd build/assert_fault_$* && ! bash scripts/bench_assert.sh build/assert > bench_assert.out 2>&1
	grep -q '$(FAULT_TEXT)' build/assert_fault_$*/build/assert/*.log
	@echo "$@: the check failed on the deliberate bad input, as it must"

# The fill layer map must refuse a fill layer that the kit does not give.
.PHONY: fill-map-fault
fill-map-fault:
	@mkdir -p build/fill_fault
	! python3 flow/fill_lyt.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    --fill tests/faults/fill_wrong_layer.json --out build/fill_fault/fill.lyt > build/fill_fault/out.txt 2>&1
	grep -q 'gives met2 fill 69/28, the kit 41/28' build/fill_fault/out.txt
	@echo "fill-map-fault: the map failed on the deliberate bad input, as it must"

SCAN_ODB ?= $(BASE_RESULTS)/6_final.odb

scan-shift:
	bash scripts/scan_shift.sh $(SCAN_ODB) $(RELEASE_OUT)/scan

# The shift must fail on a copy of the database with chain 3 cut.
SCAN_FAULT = $(RELEASE_OUT)/scan/fault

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
CLOCK_ODB    ?= $(BASE_RESULTS)/6_final.odb
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

clock-tree:
	@mkdir -p $(RELEASE_OUT)/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner \
	    $(if $(CLOCK_SPEF_DIR),CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef) \
	    openroad -exit -no_init -threads 4 scripts/clock_tree_check.tcl > $(RELEASE_OUT)/clock/$$corner.log 2>&1 || status=1; \
	  grep -A2 '^CLOCK' $(RELEASE_OUT)/clock/$$corner.log || { echo "CLOCK FAIL $$corner: no verdict"; status=1; }; \
	done; \
	exit $$status

# The check must fail with one SRAM clock pin made 2 ns late.
clock-tree-fault:
	@mkdir -p $(RELEASE_OUT)/clock
	! CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=tt_025C_1v80 CLOCK_FAULT=tests/faults/clock_late_sram.tcl \
	    openroad -exit -no_init -threads 4 scripts/clock_tree_check.tcl > $(RELEASE_OUT)/clock/fault.log 2>&1
	grep -q '^CLOCK FAIL tt_025C_1v80 sinks' $(RELEASE_OUT)/clock/fault.log
	@echo "clock-tree-fault: the check failed on the deliberate bad input, as it must"

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

# The ECO runs on the routed base database, which it leaves as it is, and the
# flow's own steps then place the filler cells, fill and stream the GDS. The
# base's route repair ahead of the fillers is left out, because it would
# repair nets far from the ECO, which does its own repair on the nets it
# touches.
ECO_BASE    ?= $(BASE_RESULTS)
ECO_OUT      = $(RELEASE_OUT)/eco
ECO_WORK     = $(CURDIR)/$(ECO_OUT)/flow
ECO_RESULTS  = $(ECO_OUT)/flow/results/sky130hd/loure_tical/eco
ECO_REPORTS  = $(ECO_OUT)/flow/reports/sky130hd/loure_tical/eco
ECO_LOGS     = $(ECO_OUT)/flow/logs/sky130hd/loure_tical/eco
ECO_CORES   ?= 4

ECO_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_CONFIG) WORK_HOME=$(ECO_WORK) \
           KIT_DIR=$(FLOW_WORK)/kit NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco PRE_FILLCELL_TCL=

.PHONY: eco eco-check eco-check-fault eco-ports signoff-eco signoff-eco-run signoff-eco-own eco-wires func-wires

eco: kit
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  openroad -exit -no_init -threads $(ECO_CORES) eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || \
	  { grep '^ECO' $(ECO_LOGS)/eco.log; exit 1; }
	@grep '^ECO' $(ECO_LOGS)/eco.log
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory eco-check

eco-check:
	openroad -exit -no_init -python eco/check_eco.py --odb $(ECO_RESULTS)/6_final.odb \
	    --base $(ECO_BASE)/6_final.odb --pin-order eco/pin_order.txt

# The check must fail on a pin order with two pins swapped.
eco-check-fault:
	@mkdir -p $(ECO_OUT)
	! openroad -exit -no_init -python eco/check_eco.py --odb $(ECO_RESULTS)/6_final.odb \
	    --base $(ECO_BASE)/6_final.odb --pin-order tests/faults/eco_pin_order_swapped.txt > $(ECO_OUT)/check_fault.out 2>&1
	grep -q '^FAIL  pin order' $(ECO_OUT)/check_fault.out
	grep -q '^ECO CHECK FAIL$$' $(ECO_OUT)/check_fault.out
	@echo "eco-check-fault: the check failed on the deliberate bad input, as it must"

# Slacks of the ADC and readout ports at each corner, ECO budgets, for the
# run record. PORTS_ODB and PORTS_SPEF_DIR name another database.
PORTS_ODB      ?= $(ECO_RESULTS)/6_final.odb
PORTS_SPEF_DIR ?= $(SIGNOFF_ECO_OUT)/parasitics

eco-ports:
	@for corner in $(CLOCK_CORNERS); do \
	  PORT_ODB=$(PORTS_ODB) PORT_SPEF=$(PORTS_SPEF_DIR)/$$corner.spef PORT_SDC=eco/func.sdc PORT_CORNER=$$corner \
	    openroad -exit -no_init -threads 4 eco/port_timing.tcl > $(ECO_OUT)/ports_$$corner.log 2>&1; \
	  grep '^PORTS' $(ECO_OUT)/ports_$$corner.log || { echo "PORTS FAIL $$corner: no figures"; exit 1; }; \
	done

# Signal nets whose wires differ from the base's, for the run record. Rule
# markers that carry no shape are counted apart.
eco-wires:
	@mkdir -p $(ECO_OUT)
	openroad -exit -no_init -python eco/wire_diff.py --base $(ECO_BASE)/6_final.odb \
	    --eco $(ECO_RESULTS)/6_final.odb > $(ECO_OUT)/wire_diff.txt 2>&1
	@grep '^WIRES' $(ECO_OUT)/wire_diff.txt || { echo "WIRES FAIL: no summary"; exit 1; }

# The same comparison between release 1.0's base and the 1.1 base
func-wires:
	@mkdir -p build/func
	openroad -exit -no_init -python eco/wire_diff.py --base $(RESULTS)/6_final.odb \
	    --eco $(FUNC_RESULTS)/6_final.odb > build/func/wire_diff.txt 2>&1
	@grep '^WIRES' build/func/wire_diff.txt || { echo "WIRES FAIL: no summary"; exit 1; }

# Sign-off of the ECO database, then the own checks on it and its views. Scan
# shift and the clock tree are judged as for the base, with logs of their own.
SIGNOFF_ECO_CONFIG  = $(SIGNOFF_DIR)/loure_tical_eco.toml
SIGNOFF_ECO_OUT     = $(RELEASE_OUT)/signoff/loure_tical_eco

signoff-eco: eco
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-eco-run signoff-eco-own

# The sign-off run and the checks that read its parasitics, in order
signoff-eco-run:
	@status=0; \
	signoff run $(SIGNOFF_ECO_CONFIG) -D base=$(ECO_BASE) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT) || status=1; \
	mkdir -p $(ECO_OUT)/clock; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(SIGNOFF_ECO_OUT)/parasitics/$$corner.spef \
	    openroad -exit -no_init -threads 4 scripts/clock_tree_check.tcl > $(ECO_OUT)/clock/$$corner.log 2>&1 || status=1; \
	  grep -A2 '^CLOCK' $(ECO_OUT)/clock/$$corner.log || { echo "CLOCK FAIL $$corner: no verdict"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory sram-slew SRAM_SLEW_ODB=$(ECO_RESULTS)/6_final.odb SRAM_SLEW_SPEF_DIR=$(SIGNOFF_ECO_OUT)/parasitics \
	    SRAM_SLEW_SDC=eco/func.sdc SRAM_SLEW_OUT=$(ECO_OUT)/sramslew || { echo "MISS sram-slew"; status=1; }; \
	for target in views-eco views-check-eco; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; status=1; }; \
	done; \
	exit $$status

# The checks that read only the databases, beside the sign-off run
signoff-eco-own:
	@status=0; \
	for target in eco-check eco-check-fault eco-wires; do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; status=1; }; \
	done; \
	bash scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/scan || { echo "MISS scan-shift"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SYNTH=$(BASE_SYNTH_ODB) \
	    CHECK_COR_SIDE=north CHECK_CHAIN_SPREAD=$(BASE_CHAIN_SPREAD) || { echo "MISS check-floorplan"; status=1; }; \
	for target in $(RELEASE_ECO_OWN); do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.0 base and the functional ECO of logic revision 1.1
# ----------------------------------------------------------------------------

# MD5 of release 1.0's routed base database (RELEASES.md)
RELEASE_1_0_BASE_MD5 := ac7bc1ae3fb9b0fa8ef41c56a3e72039

.PHONY: release-1.0-base release-1.0-check synth-1.1 func-eco func-patch func-route func-gds func-extract func-timing
.PHONY: func-extract-2 func-timing-2

release-1.0-base: final

release-1.0-check: final
	@sum=$$(md5sum $(RESULTS)/6_final.odb | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_0_BASE_MD5)" ]; then \
	  echo "RELEASE 1.0 base rebuilt byte-identical ($$sum)"; \
	else \
	  echo "RELEASE 1.0 base differs: $$sum, release $(RELEASE_1_0_BASE_MD5)"; exit 1; \
	fi

# The 1.1 RTL, synthesized with the flow's own settings
SYNTH_1_1     := $(FLOW_WORK)/results/sky130hd/loure_tical/v11/1_2_yosys.v
SYNTH_1_1_ODB := $(FLOW_WORK)/results/sky130hd/loure_tical/v11/1_synth.odb

synth-1.1: kit
	$(ORFS_RTL) FLOW_VARIANT=v11 VERILOG_FILES="$(FILES_1_1)" synth

# The patch's detailed routing is pinned to 12 threads, the count of run 16.
FUNC_CORES   ?= 12
FUNC_WORK    := $(CURDIR)/build/func/flow
FUNC_REPORTS := build/func/flow/reports/sky130hd/loure_tical/func
FUNC_LOGS    := build/func/flow/logs/sky130hd/loure_tical/func
FUNC_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FUNC_WORK) \
            KIT_DIR=$(FLOW_WORK)/kit NUM_CORES=$(FUNC_CORES) FLOW_VARIANT=func PRE_FILLCELL_TCL=
CELL_LIB_TT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# SRAM input pins are repaired to this slew within the ECO
FUNC_SRAM_SLEW ?= 0.5
FUNC_TIMING_SPEF ?= $(FUNC_SPEF)/parasitics
# The repair works against the base's func constraints. The north revision
# starts from the repaired database with 6.0 ns of the cycle outside for
# adc_* (4.8 ns in the base), and its ECO changes only the cor_* nets, so the
# paths from adc_* are then judged against its constraints as well and the
# ECO gates on them stepped until they meet (runs/18_north_budget.rst).
FUNC_TIMING_SDC       ?= constraints/func.sdc
FUNC_TIMING_NORTH_SDC ?= eco/func.sdc

func-eco: func-patch func-route
	$(MAKE) --no-print-directory func-gds
	$(MAKE) --no-print-directory func-extract
	$(MAKE) --no-print-directory func-timing
	$(MAKE) --no-print-directory func-gds
	$(MAKE) --no-print-directory func-extract-2
	$(MAKE) --no-print-directory func-timing-2
	$(MAKE) --no-print-directory func-gds

# Extracted parasitics of the routed patch at each corner, by sign-off's own
# extraction, for the timing repair
FUNC_SPEF := build/func/parasitics

func-extract:
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 8 --out $(FUNC_SPEF) > build/func/extract.log 2>&1 || \
	  { tail -5 build/func/extract.log; exit 1; }
	@ls $(FUNC_SPEF)/parasitics/ss_100C_1v60.spef $(FUNC_SPEF)/parasitics/ff_n40C_1v95.spef

# Timing repair of the routed patch with those parasitics and the sign-off
# constraints: only ECO cells are resized and buffers added, then their nets
# are routed again. It starts from the first routing's database, kept as
# 5_2_route_untimed.odb, in which eco/wire_guides.py first replaces any box
# guides (given by the first routing up to run 22) by guides along the routed
# wires (5_2_route_guided.odb; with none, a copy), and writes
# 5_2_route.odb again. The repair and its routing end in 5_2_timing_drt.odb,
# and the antenna rounds that follow run in a second session resumed from it,
# so that each can be restarted. Its routing runs on
# FUNC_TIMING_CORES threads, the count of run 20.
FUNC_TIMING_CORES ?= 8

func-timing: kit
	@test -f $(FUNC_RESULTS)/5_2_route_untimed.odb || cp $(FUNC_RESULTS)/5_2_route.odb $(FUNC_RESULTS)/5_2_route_untimed.odb
	openroad -exit -no_init -python eco/wire_guides.py --allow-none --odb $(FUNC_RESULTS)/5_2_route_untimed.odb \
	  --out $(FUNC_RESULTS)/5_2_route_guided.odb 2>&1 | grep -v '^swig/python detected a memory leak' > $(FUNC_LOGS)/wire_guides.log; \
	  grep '^GUIDES [0-9]' $(FUNC_LOGS)/wire_guides.log || { tail -5 $(FUNC_LOGS)/wire_guides.log; exit 1; }
	FUNC_RESUME=$(FUNC_RESULTS)/5_2_route_guided.odb FUNC_TIMING_SPEF=$(FUNC_TIMING_SPEF) FUNC_TIMING_SDC=$(FUNC_TIMING_SDC) \
	  FUNC_TIMING_NORTH_SDC=$(FUNC_TIMING_NORTH_SDC) FUNC_TIMING_ONLY=1 \
	  FUNC_BASE_ODB=$(RESULTS)/6_final.odb FUNC_EDITS=$(FUNC_RESULTS)/touched_edits.tcl FUNC_RESULTS=$(FUNC_RESULTS) FUNC_REPORTS=$(FUNC_REPORTS) \
	  FUNC_TOUCHED=$(FUNC_RESULTS)/touched.txt FUNC_CELLS=$(FUNC_RESULTS)/touched_cells.txt FUNC_SRAM_SLEW=$(FUNC_SRAM_SLEW) \
	  openroad -exit -no_init -threads $(FUNC_TIMING_CORES) eco/func_eco.tcl > $(FUNC_LOGS)/func_timing.log 2>&1 || \
	  { grep '^FUNC' $(FUNC_LOGS)/func_timing.log; exit 1; }
	@grep '^FUNC' $(FUNC_LOGS)/func_timing.log
	FUNC_RESUME=$(FUNC_RESULTS)/5_2_timing_drt.odb \
	  FUNC_BASE_ODB=$(RESULTS)/6_final.odb FUNC_EDITS=$(FUNC_RESULTS)/touched_edits.tcl FUNC_RESULTS=$(FUNC_RESULTS) FUNC_REPORTS=$(FUNC_REPORTS) \
	  FUNC_TOUCHED=$(FUNC_RESULTS)/touched.txt FUNC_CELLS=$(FUNC_RESULTS)/touched_cells.txt FUNC_SRAM_SLEW=$(FUNC_SRAM_SLEW) \
	  openroad -exit -no_init -threads $(FUNC_TIMING_CORES) eco/func_eco.tcl > $(FUNC_LOGS)/func_timing_antennas.log 2>&1 || \
	  { grep '^FUNC' $(FUNC_LOGS)/func_timing_antennas.log; exit 1; }
	@grep '^FUNC' $(FUNC_LOGS)/func_timing_antennas.log

# Second round of the timing repair, on the routed result of the first with
# its own sign-off extraction: rerouting the first round's nets moved the
# worst setup path by -0.11 ns in run 22, so this round works to 0.15 ns.
# It starts from a copy of the first round's result (5_2_route_timed_1.odb),
# in which eco/wire_guides.py replaces the box guides of any net that the
# first round routed again within its pins' box (5_2_route_guided_2.odb),
# and writes 5_2_timing_drt.odb and 5_2_route.odb again.
FUNC_SPEF_2 := build/func/parasitics_2

func-extract-2:
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 8 --out $(FUNC_SPEF_2) > build/func/extract_2.log 2>&1 || \
	  { tail -5 build/func/extract_2.log; exit 1; }
	@ls $(FUNC_SPEF_2)/parasitics/ss_100C_1v60.spef $(FUNC_SPEF_2)/parasitics/ff_n40C_1v95.spef

func-timing-2: kit
	@test -f $(FUNC_RESULTS)/5_2_route_timed_1.odb || cp $(FUNC_RESULTS)/5_2_route.odb $(FUNC_RESULTS)/5_2_route_timed_1.odb
	openroad -exit -no_init -python eco/wire_guides.py --allow-none --odb $(FUNC_RESULTS)/5_2_route_timed_1.odb \
	  --out $(FUNC_RESULTS)/5_2_route_guided_2.odb 2>&1 | grep -v '^swig/python detected a memory leak' > $(FUNC_LOGS)/wire_guides_2.log; \
	  grep '^GUIDES [0-9]' $(FUNC_LOGS)/wire_guides_2.log || { tail -5 $(FUNC_LOGS)/wire_guides_2.log; exit 1; }
	FUNC_RESUME=$(FUNC_RESULTS)/5_2_route_guided_2.odb FUNC_TIMING_SPEF=$(FUNC_SPEF_2)/parasitics FUNC_TIMING_SDC=$(FUNC_TIMING_SDC) \
	  FUNC_TIMING_NORTH_SDC=$(FUNC_TIMING_NORTH_SDC) FUNC_TIMING_ONLY=1 FUNC_SETUP_MARGIN=0.15 FUNC_SETUP_TARGET=0.15 \
	  FUNC_BASE_ODB=$(RESULTS)/6_final.odb FUNC_EDITS=$(FUNC_RESULTS)/touched_edits.tcl FUNC_RESULTS=$(FUNC_RESULTS) FUNC_REPORTS=$(FUNC_REPORTS) \
	  FUNC_TOUCHED=$(FUNC_RESULTS)/touched.txt FUNC_CELLS=$(FUNC_RESULTS)/touched_cells.txt FUNC_SRAM_SLEW=$(FUNC_SRAM_SLEW) \
	  openroad -exit -no_init -threads $(FUNC_TIMING_CORES) eco/func_eco.tcl > $(FUNC_LOGS)/func_timing_2.log 2>&1 || \
	  { grep '^FUNC' $(FUNC_LOGS)/func_timing_2.log; exit 1; }
	@grep '^FUNC' $(FUNC_LOGS)/func_timing_2.log
	FUNC_RESUME=$(FUNC_RESULTS)/5_2_timing_drt.odb \
	  FUNC_BASE_ODB=$(RESULTS)/6_final.odb FUNC_EDITS=$(FUNC_RESULTS)/touched_edits.tcl FUNC_RESULTS=$(FUNC_RESULTS) FUNC_REPORTS=$(FUNC_REPORTS) \
	  FUNC_TOUCHED=$(FUNC_RESULTS)/touched.txt FUNC_CELLS=$(FUNC_RESULTS)/touched_cells.txt FUNC_SRAM_SLEW=$(FUNC_SRAM_SLEW) \
	  openroad -exit -no_init -threads $(FUNC_TIMING_CORES) eco/func_eco.tcl > $(FUNC_LOGS)/func_timing_2_antennas.log 2>&1 || \
	  { grep '^FUNC' $(FUNC_LOGS)/func_timing_2_antennas.log; exit 1; }
	@grep '^FUNC' $(FUNC_LOGS)/func_timing_2_antennas.log

# Fill, reports and GDS of the routed patch, by the flow's own steps
func-gds:
	$(FUNC_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The patch takes the changed registers' cones of the 1.1 netlist into the
# routed 1.0 base, flat, with the flow's cell views.
func-patch: kit synth-1.1
	@mkdir -p $(FUNC_RESULTS) $(FUNC_REPORTS) $(FUNC_LOGS)
	yosys -q -l $(FUNC_LOGS)/flatten.log -p "read_liberty -lib $(CELL_LIB_TT); \
	  $(foreach lib,$(wildcard $(FLOW_WORK)/kit/*_TT_1p8V_25C.lib),read_liberty -lib $(lib);) \
	  read_verilog $(SYNTH_1_1); hierarchy -top loure_tical; setattr -mod -unset keep_hierarchy; \
	  flatten -separator / -noscopeinfo; opt_clean -purge; write_json $(FUNC_RESULTS)/1_2_yosys_flat.json"
	openroad -exit -no_init -python eco/func_patch.py --base $(RESULTS)/6_final.odb \
	    --netlist $(FUNC_RESULTS)/1_2_yosys_flat.json --liberty $(CELL_LIB_TT) --out $(FUNC_RESULTS)/5_0_patch.odb \
	    --report $(FUNC_REPORTS)/func_patch.rpt --touched $(FUNC_RESULTS)/touched.txt > $(FUNC_LOGS)/func_patch.log 2>&1 || \
	  { grep '^PATCH [^ ]' $(FUNC_LOGS)/func_patch.log; exit 1; }
	@grep '^PATCH [^ ]' $(FUNC_LOGS)/func_patch.log

func-route: kit
	rm -f $(FUNC_RESULTS)/5_2_route_untimed.odb $(FUNC_RESULTS)/5_2_route_timed_1.odb
	FUNC_BASE_ODB=$(RESULTS)/6_final.odb FUNC_EDITS=$(FUNC_RESULTS)/touched_edits.tcl FUNC_RESULTS=$(FUNC_RESULTS) FUNC_REPORTS=$(FUNC_REPORTS) \
	  FUNC_TOUCHED=$(FUNC_RESULTS)/touched.txt FUNC_CELLS=$(FUNC_RESULTS)/touched_cells.txt FUNC_SRAM_SLEW=$(FUNC_SRAM_SLEW) \
	  openroad -exit -no_init -threads $(FUNC_CORES) eco/func_eco.tcl > $(FUNC_LOGS)/func_eco.log 2>&1 || \
	  { grep '^FUNC' $(FUNC_LOGS)/func_eco.log; exit 1; }
	@grep '^FUNC' $(FUNC_LOGS)/func_eco.log

# Worst setup and hold paths into and out of the functional patch at each
# corner, with the sign-off run's parasitics, for the run record
PATCH_TIMING_ODB  ?= $(FUNC_RESULTS)/6_final.odb
PATCH_TIMING_SPEF ?= $(SIGNOFF_OUT)/parasitics
PATCH_TIMING_SDC  ?= constraints/func.sdc
PATCH_TIMING_OUT  ?= build/func/timing

.PHONY: patch-timing
patch-timing:
	@mkdir -p $(PATCH_TIMING_OUT); status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  PATCH_ODB=$(PATCH_TIMING_ODB) PATCH_SPEF=$(PATCH_TIMING_SPEF)/$$corner.spef PATCH_SDC=$(PATCH_TIMING_SDC) \
	    PATCH_CORNER=$$corner PATCH_CELLS=$(FUNC_RESULTS)/touched_cells.txt PATCH_ENDPOINTS=$(FUNC_RESULTS)/touched_endpoints.txt \
	    PATCH_OUT=$(PATCH_TIMING_OUT) openroad -exit -no_init -threads 4 scripts/patch_timing.tcl \
	    > $(PATCH_TIMING_OUT)/$$corner.log 2>&1 || status=1; \
	  grep '^PATCHTIME' $(PATCH_TIMING_OUT)/$$corner.log || { echo "PATCHTIME FAIL $$corner: no figures"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of each revision, from the parasitics of its sign-off run. Each
# Liberty model is written in a session of its own, from a copy of the
# constraints without set_driving_cell.
VIEWS_OUT = $(RELEASE_OUT)/views

.PHONY: views-base views-eco views-check views-check-base views-check-eco views-check-fault

views: views-base views-eco

views-base views-check-base: VIEWS_REVISION = base
views-base views-check-base: VIEWS_ODB      = $(BASE_RESULTS)/6_final.odb
views-base views-check-base: VIEWS_FUNC     = constraints/func.sdc
views-base views-check-base: VIEWS_SPEF     = $(SIGNOFF_OUT)/parasitics
views-base:                  VIEWS_GDS      = $(BASE_RESULTS)/6_final.gds
views-eco views-check-eco:   VIEWS_REVISION = eco
views-eco views-check-eco:   VIEWS_ODB      = $(ECO_RESULTS)/6_final.odb
views-eco views-check-eco:   VIEWS_FUNC     = eco/func.sdc
views-eco views-check-eco:   VIEWS_SPEF     = $(SIGNOFF_ECO_OUT)/parasitics
views-eco:                   VIEWS_GDS      = $(ECO_RESULTS)/6_final.gds

VIEWS_DIR = $(VIEWS_OUT)/$(VIEWS_REVISION)
VIEWS_BARE = $(VIEWS_DIR)/driverless

views-base views-eco:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_BARE)/constraints $(VIEWS_BARE)/eco
	cp constraints/*.sdc constraints/environment.tcl $(VIEWS_BARE)/constraints/
	cp eco/*.sdc $(VIEWS_BARE)/eco/
	grep -q '^set_driving_cell' $(VIEWS_BARE)/constraints/environment.tcl
	sed -i '/^set_driving_cell/d' $(VIEWS_BARE)/constraints/environment.tcl
	! grep -rn 'set_driving_cell' $(VIEWS_BARE)
	for corner in $(CLOCK_CORNERS); do \
	  VIEWS_STEP=liberty VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_BARE)/$(VIEWS_FUNC) \
	    VIEWS_SPEF=$(VIEWS_SPEF)/$$corner.spef VIEWS_LIBRARY=loure_tical_$(VIEWS_REVISION)_$$corner VIEWS_OUT=$(VIEWS_DIR) \
	    openroad -exit -no_init -threads 4 scripts/write_views.tcl > $(VIEWS_DIR)/liberty_$$corner.log 2>&1 || exit 1; \
	  cp $(VIEWS_SPEF)/$$corner.spef $(VIEWS_DIR)/loure_tical_$$corner.spef; \
	done
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(VIEWS_FUNC) || echo constraints/shift.sdc); \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=tt_025C_1v80 VIEWS_SDC=$$sdc \
	    VIEWS_SPEF=$(VIEWS_SPEF)/tt_025C_1v80.spef VIEWS_OUT=$(VIEWS_DIR) \
	    openroad -exit -no_init -threads 4 scripts/write_views.tcl > $(VIEWS_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	VIEWS_STEP=abstract VIEWS_ODB=$(VIEWS_ODB) VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_OUT=$(VIEWS_DIR) \
	  openroad -exit -no_init -threads 4 scripts/write_views.tcl > $(VIEWS_DIR)/abstract.log 2>&1
	cp $(VIEWS_GDS) $(VIEWS_DIR)/loure_tical.gds
	sed 's/REVISION/$(VIEWS_REVISION)/g' doc/views_notes.txt > $(VIEWS_DIR)/loure_tical_notes.txt
	ls $(VIEWS_DIR)

# The LEF and pin order against the database, and each Liberty model against
# flat timing of the routed block at its corner
views-check: views-check-base views-check-eco

views-check-base views-check-eco:
	@status=0; \
	VIEWS_CHECK=lef VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) \
	  openroad -exit -no_init -threads 4 scripts/check_views.tcl > $(VIEWS_DIR)/check_lef.log 2>&1 || status=1; \
	grep '^VIEWS' $(VIEWS_DIR)/check_lef.log || { echo "VIEWS FAIL lef: no verdict"; status=1; }; \
	for corner in $(CLOCK_CORNERS); do \
	  VIEWS_CHECK=liberty VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(VIEWS_BARE)/$(VIEWS_FUNC) VIEWS_SPEF=$(VIEWS_DIR)/loure_tical_$$corner.spef \
	    openroad -exit -no_init -threads 4 scripts/check_views.tcl > $(VIEWS_DIR)/check_$$corner.log 2>&1 || status=1; \
	  grep '^VIEWS' $(VIEWS_DIR)/check_$$corner.log || { echo "VIEWS FAIL $$corner: no verdict"; status=1; }; \
	done; \
	exit $$status

# The check must fail on a copy of the base views with two LEF pins swapped
# and one Liberty arc 0.2 ns late.
VIEWS_FAULT = $(RELEASE_OUT)/views_fault

views-check-fault: VIEWS_REVISION = base
views-check-fault: VIEWS_ODB      = $(BASE_RESULTS)/6_final.odb
views-check-fault: VIEWS_FUNC     = constraints/func.sdc
views-check-fault:
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	cp -r $(VIEWS_DIR)/loure_tical.lef $(VIEWS_DIR)/loure_tical_pins.txt $(VIEWS_DIR)/loure_tical_tt_025C_1v80.lib \
	    $(VIEWS_DIR)/loure_tical_tt_025C_1v80.spef $(VIEWS_BARE) $(VIEWS_FAULT)/
	python3 tests/faults/views_damage.py $(VIEWS_FAULT)
	! VIEWS_CHECK=lef VIEWS_DIR=$(VIEWS_FAULT) VIEWS_ODB=$(VIEWS_ODB) \
	    openroad -exit -no_init -threads 4 scripts/check_views.tcl > $(VIEWS_FAULT)/check_lef.log 2>&1
	grep -q '^FAIL  lef pin cor_data\[0\] ' $(VIEWS_FAULT)/check_lef.log
	! VIEWS_CHECK=liberty VIEWS_DIR=$(VIEWS_FAULT) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=tt_025C_1v80 \
	    VIEWS_SDC=$(VIEWS_FAULT)/driverless/$(VIEWS_FUNC) VIEWS_SPEF=$(VIEWS_FAULT)/loure_tical_tt_025C_1v80.spef \
	    openroad -exit -no_init -threads 4 scripts/check_views.tcl > $(VIEWS_FAULT)/check_tt_025C_1v80.log 2>&1
	grep -q '^FAIL  liberty tt_025C_1v80 adc_frame  *setup_rising  *rise_constraint' $(VIEWS_FAULT)/check_tt_025C_1v80.log
	@echo "views-check-fault: the check failed on the deliberate bad input, as it must"

# Pictures of the worst setup path at ss and the worst hold path at ff of
# both revisions, from their sign-off parasitics, for the run record
PATH_IMAGE_OUT = $(RELEASE_OUT)/paths

.PHONY: path-images
path-images:
	@mkdir -p $(PATH_IMAGE_OUT)
	@status=0; \
	for rev in base eco; do \
	  if [ $$rev = base ]; then odb=$(BASE_RESULTS)/6_final.odb; spef=$(SIGNOFF_OUT)/parasitics; sdc=constraints/func.sdc; \
	  else odb=$(ECO_RESULTS)/6_final.odb; spef=$(SIGNOFF_ECO_OUT)/parasitics; sdc=eco/func.sdc; fi; \
	  for item in ss_100C_1v60:setup ff_n40C_1v95:hold; do \
	    corner=$${item%%:*}; check=$${item##*:}; out=$(PATH_IMAGE_OUT)/$${rev}_$${check}_$$corner; \
	    QT_QPA_PLATFORM=offscreen PATH_ODB=$$odb PATH_SPEF=$$spef/$$corner.spef PATH_SDC=$$sdc PATH_CORNER=$$corner \
	      PATH_CHECK=$$check PATH_PNG=$$out.png openroad -gui -exit scripts/path_image.tcl > $$out.log 2>&1 || status=1; \
	    grep '^PATH' $$out.log || { echo "PATH FAIL $$rev $$corner: no picture"; status=1; }; \
	  done; \
	done; \
	exit $$status

early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_ODB) -j 8 --out build/signoff/early

# The whole sign-off of release 1.2: the flow builds its base, the I/O ECO
# makes the north revision on it, and each revision is judged with its own
# checks and views. The two revisions' sign-offs run side by side, each
# writing its own folders. A failing step does not stop the others.
SIGNOFF_OUT    = $(RELEASE_OUT)/signoff/loure_tical
SIGNOFF_FLAGS ?=
# Own checks that read sign-off's parasitics run after it; the others run
# beside it.
SIGNOFF_OWN_SPEF = clock-tree sram-slew sram-slew-fault $(RELEASE_OWN_SPEF)
SIGNOFF_OWN_FREE = scan-shift scan-shift-fault clock-tree-fault fourstate fourstate-fault fill-map-fault $(RELEASE_OWN_FREE)
SIGNOFF_VIEWS := views-base views-check-base views-check-fault

.PHONY: signoff-base signoff-base-run signoff-base-own signoff-1.1

signoff: final-1.2
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse signoff-base signoff-eco RELEASE=1.2

# Release 1.1.1 again: release 1.0's base is built from its RTL and compared
# with its release database, the functional ECO makes the 1.1 base on it, and
# both 1.1 revisions are signed off.
signoff-1.1: final
	@status=0; \
	$(MAKE) --no-print-directory release-1.0-check RELEASE=1.1 || { echo "MISS release-1.0-check"; status=1; }; \
	$(MAKE) --no-print-directory func-eco RELEASE=1.1 || { echo "MISS func-eco"; exit 1; }; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse signoff-base signoff-eco RELEASE=1.1 || status=1; \
	exit $$status

# Sign-off of the release's base as it stands in build/, then its own checks
# and views
signoff-base:
	@$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-base-run signoff-base-own

signoff-base-run:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for target in $(SIGNOFF_OWN_SPEF); do \
	  $(MAKE) --no-print-directory $$target CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || { echo "MISS $$target"; status=1; }; \
	done; \
	for target in $(SIGNOFF_VIEWS); do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; status=1; }; \
	done; \
	exit $$status

signoff-base-own:
	@status=0; \
	for target in $(SIGNOFF_OWN_FREE); do \
	  $(MAKE) --no-print-directory $$target || { echo "MISS $$target"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BASE_RESULTS)/6_final.odb CHECK_SYNTH=$(BASE_SYNTH_ODB) \
	    CHECK_CHAIN_SPREAD=$(BASE_CHAIN_SPREAD) || { echo "MISS check-floorplan"; status=1; }; \
	$(MAKE) --no-print-directory check-floorplan-fault CHECK_ODB=$(BASE_PLACED) || { echo "MISS check-floorplan-fault"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Two lanes run side by side. The flow lane runs the flow to global placement
# on FLOW_CORES threads, one step at a time (the flow's own makefile fails
# when its steps run in parallel), and then the checks on its database side
# by side, since each reads the database alone. The simulation lane runs two
# targets at a time, since the flow lane's placement keeps only about two of
# its threads busy.
.PHONY: ci-flow-lane ci-sim-lane ci-place ci-flow-check ci-floorplan ci-floorplan-fault

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-flow-lane ci-sim-lane

CI_FLOW_CHECKS := ci-flow-check ci-flow-fault early ci-floorplan ci-floorplan-fault \
                  spare-reach spare-reach-fault ci-flow-spare-fault
CI_SIM_LANE    := model bench mutants coverage bench-assert bench-assert-fault gate-proof gate-proof-fault \
                  fourstate fourstate-fault fill-map-fault swap-count swap-count-fault

ci-flow-lane:
	@date +'ci-flow-lane: start %T'
	$(MAKE) --no-print-directory -j 1 ci-place
	@date +'ci-flow-lane: placed %T'
	$(MAKE) --no-print-directory -j 5 --output-sync=target $(CI_FLOW_CHECKS)
	@date +'ci-flow-lane: end %T'

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CI_ODB)

ci-floorplan-fault:
	$(MAKE) --no-print-directory check-floorplan-fault CHECK_ODB=$(CI_ODB)

ci-sim-lane:
	@date +'ci-sim-lane: start %T'
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(CI_SIM_LANE) MUTANT_JOBS=4
	@date +'ci-sim-lane: end %T'
