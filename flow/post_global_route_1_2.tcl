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

source [file join [file dirname [info script]] post_global_route.tcl]
