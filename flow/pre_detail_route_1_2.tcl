# ============================================================================
# pre_detail_route_1_2.tcl   load global routes kept with overflow
# ============================================================================

# The routes of a global routing that ended with overflow allowed reach the
# router of a new session only through an incremental session. Without it
# the detailed-routing step finds no routes, and a parasitics estimate stops
# with EST-0005. The session runs only then: in run 32 the step's diode
# repair stopped with GRT-0183 (heap underflow in maze routing, on
# u_averager/u_mem0/net3417) after such a session, and passed on the freshly
# loaded routes, where global routing had ended without overflow.
if {![grt::have_routes]} {
  global_route -start_incremental -allow_congestion
  global_route -end_incremental -allow_congestion
}
