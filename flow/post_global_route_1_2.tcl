# ============================================================================
# post_global_route_1_2.tcl   post-route repair with overflow allowed
# ============================================================================

# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR)
# and repeated here, because its incremental routing stops on any overflow
# (GRT-0232), and each call of global_route clears -allow_congestion.
repair_design_helper
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

source [file join [file dirname [info script]] post_global_route.tcl]
