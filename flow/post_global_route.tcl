# ============================================================================
# post_global_route.tcl   antenna repair and routing reports
# ============================================================================

# The SRAM views carry an antenna gate area on every input, so nets into the
# macros are repaired like any other gate. Jumpers come before diodes. The
# margin of 30 is kept because the detailed router's layer use differs from
# the global route's, and run 10 still met 109 violations after detailed
# routing at that margin.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

utl::teeFileBegin $::env(REPORTS_DIR)/5_1_grt_paths.rpt

utl::report "Setup, slow corner, global-route parasitics"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary

utl::report "Hold, fast corner"
report_worst_slack -min
report_tns -min

utl::report "Slew and capacitance after antenna repair"
utl::report "max slew misses [sta::max_slew_violation_count], max capacitance misses [sta::max_capacitance_violation_count]"

utl::teeFileEnd
