# ============================================================================
# config.mk   OpenROAD-flow-scripts settings of loure_tical
# ============================================================================

export DESIGN_NAME     = loure_tical
export DESIGN_NICKNAME = loure_tical
export PLATFORM        = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
KIT_DIR     := $(WORK_HOME)/kit

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

DESIGN_JSON := $(PROJECT_DIR)/design.json
JSON_LIST    = $(if $(and $(1),$(wildcard $(DESIGN_JSON))),$(shell python3 -c "import json; print(' '.join('$(PROJECT_DIR)/' + f for f in json.load(open('$(DESIGN_JSON)'))['$(1)'] or []))"))

export VERILOG_FILES      ?= $(call JSON_LIST,files)
export VERILOG_INCLUDE_DIRS ?= $(call JSON_LIST,inc)
export SYNTH_HDL_FRONTEND  = slang

TAPS ?= 4
export VERILOG_TOP_PARAMS ?= TAPS $(TAPS)

export SDC_FILE          = $(PROJECT_DIR)/constraints/flow.sdc
export LOURE_CONSTRAINTS = $(PROJECT_DIR)/constraints

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS   = $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro)_TT_1p8V_25C.lib)
CELL_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# The SRAMs have only a typical view, so it serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Hierarchical synthesis keeps the per-path register copies, which flat
# synthesis merges into one flop that serves the whole die.
export SYNTH_HIERARCHICAL    = 1
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 1
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 12121

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A core of 2:3 inside margins of 10 um (north, south) and 15 um (east, west)
# gives a die of exactly 3:2.
export CORE_UTILIZATION  ?= 46
export CORE_ASPECT_RATIO  = 0.666667
export CORE_MARGIN        = 10 10 15 15

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# Margins against the detours of routing, and the longest unbuffered wire
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export LOURE_MAX_WIRE_LENGTH  = 400

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/sram_pins_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/pre_resize.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pin_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/placement_padding.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/report_place.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN = 0.10

# The port budgets follow the tree, so timing is repaired only once the
# constraints have been read again with propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export LOURE_FLOW_SDC         = $(PROJECT_DIR)/constraints/flow.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Met5 belongs to the chip grid.
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# Antennas are repaired once after global routing with a margin, in the hook,
# in place of the stock pass without one.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/pre_detail_route.tcl

# Misses that remain on the routed wires are repaired in place, in the
# filler step's session, ahead of the fillers.
export PRE_FILLCELL_TCL             = $(FLOW_DIR)/route_eco.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export USE_FILL = 1

# Met5 belongs to the chip grid, so the block fills met1 to met4 only. The
# platform's layer map has no fill entries, so the GDS is streamed with a
# run-time copy that maps fill to the kit's fill layers.
override export FILL_CONFIG = $(FLOW_DIR)/fill.json
override export KLAYOUT_TECH_FILE := $(shell python3 $(FLOW_DIR)/fill_lyt.py \
  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --fill $(FILL_CONFIG) \
  --out $(WORK_HOME)/platform/sky130hd_fill.lyt)
ifeq ($(KLAYOUT_TECH_FILE),)
  $(error fill_lyt.py wrote no KLayout technology file)
endif
