# ============================================================================
# post_cts.tcl   propagated constraints and repair after the tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(LOURE_FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Balance of the gated trees and the SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder balances no listed net against another, and gives the SRAM
# clock pins a shallow tree of their own. The gated trees and the SRAM pins
# therefore arrive early, and buffers at their roots bring them to the mean
# arrival of the main tree's registers at the slow corner.
estimate_parasitics -placement

# Arrivals exist only once the timer has searched, which a slack query starts.
proc latest_arrival {pin} {
  sta::worst_slack_cmd max
  set latest 0.0
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival] * 1e9)}]
  }
  $paths finish
  return $latest
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latest_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins below a net, through the tree's buffers
proc register_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# A point 8 um outside the macro face that holds the pin
proc outside_pin {inst name} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [$inst getBBox]
  set pins [[$inst findITerm $name] getBBox]
  set x [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $dbu}]
  set y [expr {([$pins yMin] + [$pins yMax]) / 2.0 / $dbu}]
  set faces [list \
    [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - 8.0}] $y] \
    [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + 8.0}] $y] \
    [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - 8.0}]] \
    [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + 8.0}]]]
  return [lrange [lindex [lsort -real -index 0 $faces] 0] 1 2]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set main_mean [mean_arrival [register_sinks [$block findNet smp_clk_tree]]]
set added 0

# Gated trees: a clock buffer at the gate output delays the whole tree.
foreach gate [$block getInsts] {
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  lassign [$gate getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.44}]]
  set gate_pin [get_pins [$gate getName]/GCLK]
  for {set step 0} {$step < 6} {incr step} {
    set gated_net [get_nets -of_objects $gate_pin]
    set early [expr {$main_mean - [mean_arrival [register_sinks [sta::sta_to_db_net $gated_net]]]}]
    if {$early < 0.2} {
      break
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_full_name $gated_net] \
      -location $location -buffer_name gate_balance -net_name gate_balance
    estimate_parasitics -placement
    incr added
  }
  set gated_net [sta::sta_to_db_net [get_nets -of_objects $gate_pin]]
  utl::info FLW 951 [format "%s tree: mean arrival %.2f ns from the main tree's" \
    [$gate getName] [expr {[mean_arrival [register_sinks $gated_net]] - $main_mean}]]
}

# SRAM clock pins: a small clock buffer in front of each early pin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk0 clk1} {
    set pin [get_pins [$inst getName]/$name]
    for {set step 0} {$step < 6} {incr step} {
      if {$main_mean - [latest_arrival $pin] < 0.25} {
        break
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [outside_pin $inst $name] \
        -buffer_name sram_balance -net_name sram_balance
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 952 [format "%s/%s: arrival %.2f ns from the main tree's mean" \
      [$inst getName] $name [expr {[latest_arrival $pin] - $main_mean}]]
  }
}
utl::info FLW 953 [format "%d balance buffers, main tree mean arrival %.2f ns" $added $main_mean]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

utl::teeFileBegin $::env(REPORTS_DIR)/4_cts_paths.rpt

utl::report "Clock tree"
report_clock_latency -clock smp_clk
report_clock_latency -clock ctl_clk

utl::report "Setup, slow corner, placement parasitics"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew}

utl::report "Hold, fast corner"
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary

utl::teeFileEnd
