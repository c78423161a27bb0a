# ============================================================================
# route_eco_1_2.tcl   release 1.2's repair on the routed database
# ============================================================================

# The flow's last repair, on the detailed routes, ahead of the filler cells:
#   1. the antenna violations that the detailed-routing step leaves,
#   2. slew and capacitance, as route_eco.tcl does for release 1.0,
#   3. the SRAM inputs against the own 0.5 ns limit (eco/sram_slew.tcl), and
#      a buffer beside each SRAM input whose driver is over 400 um away,
#   4. hold at the slow, typical and fast corners, which this flow loads.
# Steps 2 to 4 change the netlist inside one incremental routing session.
# Only new and resized cells may move, every net whose pins changed or moved
# loses its wires, and the detailed router routes those nets again, once,
# followed by antenna rounds on what that routing left.

set block [ord::get_db_block]
# HOLD_SLACK_MARGIN of config.mk, which the flow does not pass to this step
set hold_margin 0.10

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Extraction here would drop the router's min-area patches before the stage
# writes its database, so the misses are judged on global-route parasitics,
# and sign-off judges the extracted wires.
set_propagated_clock [all_clocks]

proc route_eco_figures {label} {
  estimate_parasitics -global_routing
  set hold {}
  foreach scene {slow typical fast} {
    lappend hold [format "%s %.3f" $scene [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}]]
  }
  utl::info FLW 975 [format "%s: %d slew and %d capacitance misses, %d SRAM inputs over %.2f ns, worst setup %.3f ns, worst hold %s." \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [sram_slew_pins_over $::env(LOURE_SRAM_SLEW)]] $::env(LOURE_SRAM_SLEW) \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [join $hold ", "]]
}

source [file join $::env(LOURE_CONSTRAINTS) .. eco sram_slew.tcl]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The detailed-routing step leaves its antenna violations
# (SKIP_ANTENNA_REPAIR_POST_DRT), and they are repaired here first, on the
# freshly loaded database. In run 32 this repair passed here (240 nets to 5
# in one round, 0 in two), and it stopped with GRT-0183 in the
# detailed-routing step and after the incremental session below.
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}

# The design is routed again globally after the diodes, which rebuilds every
# net's guides for the repairs' estimates and leaves the detailed wires as
# they are. It did not clear the one net whose global route misses a pin
# (RSZ-0074, below).
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

route_eco_figures "Routed design"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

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

# The resizer reroutes the nets it changes through the global router, which
# stops on overflow (GRT-0232) unless the session allows it.
# In run 32 the slew repair stopped at its start with RSZ-0074 on
# u_averager/u_mem3/net3447, whose global route reached one of its two pins
# after the diode repair, and again after the design was routed globally
# anew. A repair that stops so is run again with that net held, and the
# held nets are named in the log.
set ::route_eco_held {}
proc route_eco_repair {command} {
  for {set tries 0} {$tries < 50} {incr tries} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\] .* net '([^']+)'} $log -> name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [sta::sta_to_db_net [get_nets $name]]
    }
    $net setDoNotTouch 1
    lappend ::route_eco_held $net
    utl::warn FLW 976 "The global route of $name misses a pin (RSZ-0074), so the net is held in the repairs."
  }
  utl::error FLW 977 "The routed repair stopped on RSZ-0074 50 times."
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental -allow_congestion
route_eco_repair [list repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
route_eco_repair [list sram_slew_repair $::env(LOURE_SRAM_SLEW)]
estimate_parasitics -global_routing
foreach net $::route_eco_held {
  $net setDoNotTouch 1
}
route_eco_repair [list repair_timing -hold -hold_margin $hold_margin]

# SRAM inputs whose driver lies more than 400 um away get a buffer beside
# the pin (eco/sram_slew.tcl).
set pin_buffers [sram_pin_buffers 400]
utl::info FLW 979 "$pin_buffers SRAM inputs got a buffer beside the pin (driver over 400 um away)."
foreach net $::route_eco_held {
  $net setDoNotTouch 0
}
utl::info FLW 978 "[llength [lsort -unique $::route_eco_held]] nets held in the repairs for RSZ-0074."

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
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco_repair.rpt
utl::info FLW 972 "[dict size $changed] cells added or resized, $rerouted nets routed again."

detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log

route_eco_figures "After the repair"
