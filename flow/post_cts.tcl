# ============================================================================
# post_cts.tcl   tree balance, wire rule and repair after the tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(LOURE_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The flow loads the slow and fast corners only, so the clock-pin slew is
# held to 150 ps at the slow corner, which leaves about 100 ps at the typical.
set slew_limit      0.15
set balance_step    0.12
set balance_rounds  8
set pad_cell        sky130_fd_sc_hd__clkbuf_16
set lone_cell       sky130_fd_sc_hd__clkbuf_4

# ----------------------------------------------------------------------------
# Roots
# ----------------------------------------------------------------------------

set root_pattern  {^(smp_clk_main|u_\w+_u_gate_u_cell)_\d+_\d+$}
set leaf_pattern  {^smp_clk_sram_\d+_leaf$}
set group_pattern {_group_\d+$}

# clock_trunk.tcl holds the region roots and the gates FIRM through the tree
# builder.
foreach inst [$block getInsts] {
  if {[regexp $root_pattern [$inst getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# Clock pins below a net, through the buffers
proc clock_sinks {net} {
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
      } else {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Mean of the latest rising arrivals, the slow corner's with the derates
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      utl::error FLW 951 "No clock arrival at [get_full_name $pin]."
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# First instance up the tree whose name matches
proc upstream {inst pattern} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
}

# The resizer numbers buffers and nets apart, so a new net can take the name
# of a buffer. Each buffer and its net are therefore named here.
proc add_clock_buffer {cell net pins x y prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set name  ${prefix}_[incr ::clock_buffers($prefix)]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]]
  if {[llength $pins]} {
    set created [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net]
  } else {
    set created [insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
      -buffer_name $name -net_name ${name}_net]
  }
  set inst [$block findInst [get_full_name $created]]
  $inst rename $name
  set output [[$inst findITerm X] getNet]
  $output rename ${name}_net
  $output setSigType CLOCK
  return $inst
}

proc add_pad {net x y} {
  add_clock_buffer $::pad_cell $net {} $x $y clock_balance
}
set ::pad_cell $pad_cell
array unset ::clock_buffers

# ----------------------------------------------------------------------------
# Isolated registers
# ----------------------------------------------------------------------------

# A register far from the others of its leaf stretches the leaf wire and gets
# a slow edge. It gets a buffer of its own beside it, fed from the level above
# its leaf, so that it keeps the number of stages of its neighbours. The
# worst pin of a leaf goes first, since moving it shortens that leaf.
set lone 0
for {set pass 0} {$pass < 4} {incr pass} {
  sta::worst_slack_cmd max
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      lappend slow [list $slew $pin $inst]
    }
  }
  if {![llength $slow]} {
    break
  }
  set done {}
  foreach item [lsort -real -decreasing -index 0 $slow] {
    lassign $item slew pin inst
    set leaf [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $done [$leaf getName]]} {
      continue
    }
    dict set done [$leaf getName] 1
    set driver_input [[[$leaf getFirstOutput] getInst] findITerm A]
    if {$driver_input eq "NULL"} {
      continue
    }
    set upper [$driver_input getNet]
    set created [add_clock_buffer $lone_cell $leaf $pin {*}[$inst getLocation] clock_lone]
    set input [$created findITerm A]
    $input disconnect
    $input connect $upper
    incr lone
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# No tree is balanced against another by the tree builder. Every region root
# and SRAM leaf is brought to within one pad of the latest mean arrival at the
# slow corner, first by pads at the group buffers, whose regions and SRAM
# branches are all early, and then by pads at the roots themselves.
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $root_pattern $name]} {
    set sinks [clock_sinks [[$inst findITerm X] getNet]]
  } elseif {[regexp $leaf_pattern $name]} {
    set sinks [clock_sinks [[$inst findITerm X] getNet]]
  } else {
    continue
  }
  if {![llength $sinks]} {
    utl::error FLW 952 "Clock root $name has no sinks."
  }
  lappend roots [list $inst $sinks [upstream $inst $group_pattern]]
}

set added 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  sta::worst_slack_cmd max
  set early {}
  foreach root $roots {
    lappend early [mean_arrival [lindex $root 1]]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}$early]
  }
  set groups {}
  foreach root $roots mean $early {
    set group [lindex $root 2]
    set margin [expr {$target - $mean}]
    if {![dict exists $groups $group] || $margin < [dict get $groups $group]} {
      dict set groups $group $margin
    }
  }
  set padded 0
  dict for {group margin} $groups {
    if {$group ne "" && $margin >= $balance_step} {
      add_pad [[$group findITerm X] getNet] {*}[$group getLocation]
      incr padded
    }
  }
  foreach root $roots mean $early {
    lassign $root inst sinks group
    if {$target - $mean < $balance_step || ($group ne "" && [dict get $groups $group] >= $balance_step)} {
      continue
    }
    if {[regexp $leaf_pattern [$inst getName]]} {
      add_pad [[$inst findITerm A] getNet] {*}[$inst getLocation]
    } else {
      add_pad [[$inst findITerm X] getNet] {*}[$inst getLocation]
    }
    incr padded
  }
  estimate_parasitics -placement
  incr added $padded
  if {!$padded} {
    break
  }
}
utl::info FLW 953 [format "%d isolated registers, %d balance buffers, latest root at %.2f ns" $lone $added $target]

# ----------------------------------------------------------------------------
# Wire rule
# ----------------------------------------------------------------------------

# The trunk, the group spines, the region wires and the SRAM chains take
# double spacing on met3 and met4, which cuts the coupling of the long wires
# that set their stage delays. The nets inside the region trees keep the
# default rule, because with it global routing overflowed at the SRAM data
# pins beside the read-data registers.
create_ndr -name clock_double_space -spacing {met3:met4 *2} -width {li1:met5 *1}
set ruled 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master findMTerm X] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getBTerms]] == 0} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_double_space]
    incr ruled
  }
}
utl::info FLW 954 "$ruled clock nets of the upper levels take the double spacing rule."

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper

# Release 1.2 holds the SRAM inputs to 0.5 ns, which the functional ECO of
# 1.1 repaired on its routed database. The repair works 25% under the limit,
# because placement parasitics read low against the extracted slews.
if {[info exists ::env(LOURE_SRAM_SLEW)]} {
  source [file join $::env(LOURE_CONSTRAINTS) .. eco sram_slew.tcl]
  sram_slew_repair $::env(LOURE_SRAM_SLEW)
}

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
