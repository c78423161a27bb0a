# ============================================================================
# config_1_2.mk   release 1.2 settings: release 1.0's floorplan, spares
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The outline and core are release 1.0's, which the 1.0 netlist sized at 46%.
# The 1.1 netlist is larger by its new registers, so it would size a new core.
export CORE_UTILIZATION =
export DIE_AREA         = 0 0 3029.865 2019.91
export CORE_AREA        = 15.18 10.88 3014.84 2007.36

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl

# The improvement pass runs in the hook, with a second legalization after it
export ENABLE_DPO            = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_fix.tcl

# The ADC inputs at the north revision's budget
export SDC_FILE       = $(PROJECT_DIR)/constraints/flow_1_2.sdc
export LOURE_FLOW_SDC = $(PROJECT_DIR)/constraints/flow_1_2.sdc

# SRAM inputs repaired to the own slew limit after the tree
export LOURE_SRAM_SLEW = 0.5


# The vertical layers keep their whole capacity in global routing. The gcells
# that straddle an SRAM's pin face keep none or one vertical track beside the
# macro at release 1.0's settings, so pins there overflowed. In run 31 three placements of this netlist failed to reach
# no overflow in 30 rounds with release 1.0's settings (26 to 47 left, all at
# SRAM pin faces, or after the post-route repair), and two reached none with
# met2 and met4 at 0.
export LOURE_GRT_MET2 = 0
export LOURE_GRT_MET4 = 0
