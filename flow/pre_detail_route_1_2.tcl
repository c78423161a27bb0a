# ============================================================================
# pre_detail_route_1_2.tcl   load global routes kept with overflow
# ============================================================================

# The routes of a global routing that ended with overflow allowed reach the
# router of a new session only through an incremental session. Without it
# the detailed-routing step finds no routes, and a parasitics estimate stops
# with EST-0005. The session runs only when the step finds no routes, which
# happens only after overflow.
if {![grt::have_routes]} {
  global_route -start_incremental -allow_congestion
  global_route -end_incremental -allow_congestion
}
