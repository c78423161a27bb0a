# ============================================================================
# report_place.tcl   placed timing, size and density reports
# ============================================================================

estimate_parasitics -placement

utl::teeFileBegin $::env(REPORTS_DIR)/3_place_paths.rpt

utl::report "Setup, slow corner, placement parasitics"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew}

utl::report "Hold, fast corner"
report_worst_slack -min

utl::report "Size"
report_design_area
report_cell_usage

utl::teeFileEnd
