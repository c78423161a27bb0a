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

# The cells spread wider than release 1.0's 0.50. At 0.50 the central logic
# cluster read 80 to 100% in run 31's congestion map, and the global router
# took nets of that cluster round it: the final routing lengthened two clock
# gate outputs and a region root's nets to 2 to 4 times their spanning-tree
# length, which set the skew, the worst hold and two slews over 1.5 ns at
# sign-off. Run 32's first routing left 9 gcells over at 0.40 and 1 at 0.35.
export PLACE_DENSITY = 0.35

# The improvement pass runs in the hook, with a second legalization after it
export ENABLE_DPO            = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_fix.tcl

# The ADC inputs at the north revision's budget
export SDC_FILE       = $(PROJECT_DIR)/constraints/flow_1_2.sdc
export LOURE_FLOW_SDC = $(PROJECT_DIR)/constraints/flow_1_2.sdc

# The typical corner is loaded beside the slow and fast ones, so that the
# hold repairs see it. In run 31, with two corners, sign-off found its worst
# hold miss at the typical corner.
export CORNERS           = slow typical fast
export TYPICAL_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)

# SRAM inputs repaired to the own slew limit after the tree
export LOURE_SRAM_SLEW = 0.5


# Global routing may finish with overflow. The gcells that straddle an SRAM
# pin face keep none or one vertical track beside the macro, and in run 31
# four placements of this netlist left 11 to 47 overflowing gcells there (or
# at the SRAM corners by the central channel) after 30 to 100 rounds, with
# release 1.0's layer adjustments, eased ones, routability-driven placement
# and CUGR alike. The detailed router sees the real tracks at each pin, and
# sign-off judges its result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route_1_2.tcl

# The post-route repair runs in the hook, because the stock step's incremental
# routing cannot keep overflow.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_global_route_1_2.tcl

# No repair between global and detailed routing, only the loading of the
# routes. The rerouting after the slew repair of pre_detail_route.tcl stopped
# with GRT-0183 (a heap underflow in maze routing) in run 31. The slew and
# capacitance misses (9 and 6 before the antenna diodes) are left to the
# repair on the routed database (route_eco.tcl).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route_1_2.tcl

# The detailed-routing step routes only. Its diode repair stopped with
# GRT-0183 (heap underflow in maze routing, on u_averager/u_mem0/net3417, an
# averager SRAM input net that runs round the macro to its north face) in
# run 32, with and without an incremental session before it, while the same
# repair on the freshly loaded routed database passed. The antenna rounds
# run in the last repair instead.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The last repair, on the routed database: slew and capacitance, the SRAM
# inputs and hold at all three corners, with one detailed routing after it
# and up to five antenna rounds
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco_1_2.tcl
