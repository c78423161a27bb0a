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

# ----------------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------------

# Each macro drives dout after its clock edge, and the capture register at the
# pin takes it at the next rising edge. The SRAM view is typical-only, so these
# slacks are estimates.
utl::teeFileBegin $::env(REPORTS_DIR)/3_place_sram_read.rpt
utl::report "SRAM read data to the capture registers, slow corner, placement parasitics"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells [$inst getName]]
  set paths [find_timing_paths -path_delay max -scenes slow -through [get_pins [get_full_name $macro]/dout1*] \
    -group_path_count 1]
  foreach path $paths {
    utl::report [format "%-36s worst slack %7.3f ns at %s" [get_full_name $macro] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
utl::teeFileEnd
