# ============================================================================
# route_eco.tcl   slew and capacitance repair on the routed wires
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction here would drop the router's min-area patches before the stage
# writes its database, so the misses are judged on global-route parasitics,
# and sign-off judges the extracted wires.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set misses [electrical_misses]
utl::info FLW 971 "Routed design: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance misses."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells may move, so the wires of every other net stay.
# Each net whose pins changed or moved loses its wires and is routed again.
if {$misses > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set net_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set net_pins [$net getName] [llength [$net getITerms]]
    }
  }

  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      dict set changed $name 1
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set touched [expr {![dict exists $net_pins [$net getName]] ||
                       [dict get $net_pins [$net getName]] != [llength [$net getITerms]]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
  utl::info FLW 972 "[dict size $changed] cells added or resized, $rerouted nets routed again."

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }

  estimate_parasitics -global_routing
  utl::info FLW 973 "After the repair: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance misses."
}
