# ============================================================================
# pre_detail_route.tcl   slew repair after the antenna diodes
# ============================================================================

# The diodes load nets that the last repair of global routing has passed.
# Slew and capacitance are repaired once more, in a session of its own,
# because estimating global-route parasitics after antenna repair in the
# routing session stops with EST-0104. The nets that the repair splits are
# checked for antennas again.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -global_routing
utl::info FLW 981 "Before the repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance misses."

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt

repair_antennas -iterations 2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before_route.log

estimate_parasitics -global_routing
utl::info FLW 982 "After the repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance misses."
