# ============================================================================
# post_global_route_1_2.tcl   post-route repair with overflow allowed
# ============================================================================

# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR)
# and repeated here inside incremental routing sessions opened with
# -allow_congestion. The resizer reroutes the nets it changes through the
# global router, which stops on any overflow (GRT-0232) unless the last
# global_route call allowed it, and every call sets the flag anew.
global_route -start_incremental -allow_congestion
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Global-route parasitics cannot be estimated after the antenna repair in
# this session (EST-0005), so the reports come first. The repair before
# detailed routing reports slew and capacitance after the diodes.
estimate_parasitics -global_routing

utl::teeFileBegin $::env(REPORTS_DIR)/5_1_grt_paths.rpt

utl::report "Setup, slow corner, global-route parasitics, before antenna repair"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary

utl::report "Hold, slow, typical and fast corners"
report_worst_slack -min
report_tns -min

utl::report "Slew and capacitance before antenna repair"
utl::report "max slew misses [sta::max_slew_violation_count], max capacitance misses [sta::max_capacitance_violation_count]"

utl::teeFileEnd

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# As in post_global_route.tcl
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log

# The rerouting after the diodes left 64 gcells over capacity in run 31, and
# the detailed router refused those guides (DRT-0352), so the whole design
# is routed again with the diodes in place. That left 30 gcells over by one
# or two tracks, whose guides the detailed router took and resolved.
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_after_antennas.rpt
