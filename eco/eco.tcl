# ============================================================================
# eco.tcl   corrected-sample pins to the north edge, routed ECO
# ============================================================================

set project   [file normalize [file join [file dirname [info script]] ..]]
set base_odb  $::env(ECO_BASE_ODB)
set results   $::env(ECO_RESULTS)
set reports   $::env(ECO_REPORTS)
set pin_order [expr {[info exists ::env(ECO_PIN_ORDER)] ? $::env(ECO_PIN_ORDER) : "$project/eco/pin_order.txt"}]

set pin_layer  met2
set pin_pitch  2.76
set pin_width  0.28
set pin_depth  2.0

file mkdir $results $reports
set report [open $reports/eco.rpt w]

proc note {text} {
  puts $::report $text
  flush $::report
  puts "ECO $text"
}

proc stop {text} {
  note "FAIL $text"
  close $::report
  exit 1
}

proc flow_setting {name} {
  if {![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $::flow_settings -> value]} {
    stop "$name not found in flow/config.mk"
  }
  return $value
}

set config [open $project/flow/config.mk]
set flow_settings [read $config]
close $config

# ----------------------------------------------------------------------------
# Design, views and constraints
# ----------------------------------------------------------------------------

set kit   $project/build/flow/kit
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  stop "[llength $srams] SRAM Liberty files under $kit, 2 expected"
}

define_corners slow fast
foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $srams] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $srams] {
  read_liberty -corner fast $lib
}
if {![file exists $base_odb]} {
  stop "base database $base_odb not found"
}
read_db $base_odb

set ::clock_tree_built 1
read_sdc $project/eco/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Clock cells are kept out of the repair, so that nothing it adds can be
# taken for part of the frozen tree.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clk*}

set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer
set_routing_layers -clock  [flow_setting MIN_CLK_ROUTING_LAYER]-$max_layer
source $project/flow/pre_global_route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
}
note [format "base %d instances without filler cells, from %s" [dict size $before] $base_odb]

# Antenna state of the base, against which the rerouted layout is judged
check_antennas -report_file $reports/base_antennas.rpt
set antenna_file [open $reports/base_antennas.rpt]
set base_antennas [lsort -unique [regexp -all -inline -line {^Net: \S+} [read $antenna_file]]]
close $antenna_file

# The flow fills again after routing, so metal fill and filler cells go first.
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
remove_fillers
note "removed [llength $fills] fill shapes and the filler cells"

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

set pin_names {}
set source [open $pin_order]
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || [lindex $line 0] ne "north"} {
    stop "pin order line '$line' is not 'north NAME'"
  }
  set name [lindex $line 1]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend pin_names "$bus\[$bit\]"
    }
  } else {
    lappend pin_names $name
  }
}
close $source

foreach name $pin_names {
  if {[$block findBTerm $name] eq "NULL"} {
    stop "pin order names $name, which is not a port"
  }
}
if {[llength [lsort -unique $pin_names]] != [llength $pin_names]} {
  stop "pin order names a pin twice"
}
note "[llength $pin_names] pins in $pin_order"

# ----------------------------------------------------------------------------
# Free north-east corner
# ----------------------------------------------------------------------------

# Every macro that reaches the top of the macro row closes the corner on its
# west side, with the keep-out that holds it, and so does every keep-out that
# reaches the core's north edge. A macro stepped down below the row leaves
# the edge above it free.
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}

set corner_west [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMax] < $row_top} {
    continue
  }
  set corner_west [expr {max($corner_west, [$box xMax])}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set corner_west [expr {max($corner_west, [$area xMax])}]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] >= [$core yMax]} {
    set corner_west [expr {max($corner_west, [[$blockage getBBox] xMax])}]
  }
}
set corner_east [$core xMax]
note [format "free corner x %.2f to %.2f um" [expr {$corner_west / double($dbu)}] [expr {$corner_east / double($dbu)}]]

# ----------------------------------------------------------------------------
# Pin move
# ----------------------------------------------------------------------------

global_route -start_incremental

set layer  [[ord::get_db_tech] findLayer $pin_layer]
set tracks [$block findTrackGrid $layer]
set half_width [expr {round($pin_width * $dbu / 2.0)}]
set pitch_dbu  [expr {round($pin_pitch * $dbu)}]
set east_track {}
foreach x [$tracks getGridX] {
  if {$x - $half_width >= $corner_west && $x + $half_width <= $corner_east} {
    set east_track $x
  }
}
if {$east_track eq ""} {
  stop "no $pin_layer track in the free corner"
}
set west_track [expr {$east_track - ([llength $pin_names] - 1) * $pitch_dbu}]
if {$west_track - $half_width < $corner_west} {
  stop [format "%d pins at %.2f um do not fit in the free corner" [llength $pin_names] $pin_pitch]
}

# The centre lies half a depth inside the die edge, where place_pin puts a
# pin that it places itself.
set edge_y [expr {([$die yMax] - round($pin_depth * $dbu / 2.0)) / double($dbu)}]
set x $east_track
foreach name $pin_names {
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x / double($dbu)}] $edge_y] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr {$x - $pitch_dbu}]
}
note [format "moved %d pins to x %.2f to %.2f um on %s" [llength $pin_names] \
  [expr {$west_track / double($dbu)}] [expr {$east_track / double($dbu)}] $pin_layer]

# The router does not see a moved pin, so each port is disconnected and
# connected again, which marks its net for rerouting. The old wire goes too.
set port_nets {}
foreach name $pin_names {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend port_nets $net
}

utl::teeStringBegin
global_route -end_incremental -verbose
set route_log [utl::teeStringEnd]
regexp {rerouting (\d+) nets} $route_log -> rerouted
note "first incremental route: [expr {[info exists rerouted] ? $rerouted : 0}] nets rerouted"

# ----------------------------------------------------------------------------
# Repair of the port nets
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

global_route -start_incremental

# Only the port nets may change, so every other net is held for the repair.
set held {}
foreach net [$block getNets] {
  if {$net ni $port_nets && ![$net isSpecial] && ![$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin [flow_setting SLEW_MARGIN] -cap_margin [flow_setting CAP_MARGIN]
foreach net $held {
  $net setDoNotTouch 0
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 2]} {
    lappend changed $inst
  }
}
note "repair: [llength $changed] cells added or resized"

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------

# Every unchanged cell is locked, so that the legalizer moves only the new and
# resized ones and leaves every other net on its route.
if {[llength $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $project/flow/placement_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Some tie cells of the base sit closer than the padding, which is a rule
  # for new legalization only, so legality is checked without it.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

# Nets of the changed cells lose their wires and are marked for rerouting.
set touched $port_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net ni $touched} {
      lappend touched $net
    }
    $iterm disconnect
    $iterm connect $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

utl::teeStringBegin
global_route -end_incremental -verbose
set route_log [utl::teeStringEnd]
unset -nocomplain rerouted
regexp {rerouting (\d+) nets} $route_log -> rerouted
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  set overflow "?"
}
note "second incremental route: [expr {[info exists rerouted] ? $rerouted : 0}] nets rerouted, overflow $overflow"
if {$overflow ne "0"} {
  stop "global route overflow $overflow"
}

# Slew and capacitance on the touched nets, with global-route parasitics
estimate_parasitics -global_routing
set touched_pins {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    dict set touched_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
  foreach bterm [$net getBTerms] {
    dict set touched_pins [$bterm getName] 1
  }
}
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::redirectStringEnd]
set over {}
foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $violators] {
  if {[dict exists $touched_pins $pin] && $pin ni $over} {
    lappend over $pin
  }
}
note "slew and capacitance: [llength $over] violators on the [llength $touched] touched nets [lrange $over 0 4]"
if {[llength $over]} {
  stop "slew or capacitance over the limit on touched nets"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Only the nets without wires are routed anew, and the router then repairs
# what they meet.
set wireless 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr wireless
  }
}
note "detailed routing: $wireless nets without wires, [llength $touched] touched by the ECO"

# The router writes every net back, and on a net with a non-default rule it
# puts the rule on every path, the tapered pin-access paths of the base too.
# The wires of these nets are therefore copied to their global wires, which
# the router leaves alone, and put back after routing where the shapes are
# unchanged, to keep the clock wires of the base as they are.
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getGlobalWire] ne "NULL"} {
    stop "net [$net getName] already has a global wire"
  }
  [odb::dbWire_create $net 1] append [$net getWire]
  lappend ruled $net
}
note "detailed routing: wires of [llength $ruled] nets with a non-default rule held"

# Wire entries without rule markers (opcode 3 in the low five bits) and
# without the default-width flag (0x40) of a path that has no rule
proc wire_shapes {wire} {
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [$wire getOpcode $i]
    if {($opcode & 0x1f) != 3} {
      lappend entries [expr {$opcode & ~0x40}] [$wire getData $i]
    }
  }
  return $entries
}

# The router can stop on a wire of the base that it cannot read (DRT-1010,
# a wire that is not orthogonal). That net then loses its wire, to be routed
# again from its guide, and the router starts over.
proc route_details {} {
  global block reports results touched
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set unread {}
    foreach {-> name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend unread $name
        if {$net ni $touched} {
          lappend touched $net
        }
      }
    }
    if {[llength $unread] == 0} {
      stop "detailed routing stopped: $message"
    }
    note "detailed routing attempt $attempt stopped on [llength $unread] unreadable wires, first [lindex $unread 0]"
  }
  stop "detailed routing stopped after [incr attempt -1] attempts"
}

set violations [route_details]
note "detailed routing: $violations violations"

if {$violations != 0} {
  stop "$violations router violations"
}

# The router also moves wires of nets near the new routes, which can break an
# antenna rule there. Diodes are then added and the router runs again, as the
# flow does after detailed routing, until no net breaks a rule that the base
# met. Nets that break a rule in the base too are repaired along with them.
proc new_antennas {report} {
  check_antennas -report_file $report
  set antenna_file [open $report]
  set nets [lsort -unique [regexp -all -inline -line {^Net: \S+} [read $antenna_file]]]
  close $antenna_file
  set found {}
  foreach net $nets {
    if {$net ni $::base_antennas} {
      lappend found [lindex $net 1]
    }
  }
  return $found
}

set round 0
set antenna_new [new_antennas $reports/eco_antennas.rpt]
note "antennas: [llength $base_antennas] nets in the base, [llength $antenna_new] new after routing $antenna_new"
while {[llength $antenna_new] && $round < 3} {
  incr round
  repair_antennas
  set violations [route_details]
  set antenna_new [new_antennas $reports/eco_antennas.rpt]
  note "antenna round $round: $violations router violations, [llength $antenna_new] new antenna nets $antenna_new"
}
if {$violations != 0 || [llength $antenna_new]} {
  stop "$violations router violations and [llength $antenna_new] new antenna nets after $round rounds"
}

# ----------------------------------------------------------------------------
# Results for the flow's fill and GDS steps
# ----------------------------------------------------------------------------

# Held wires back on the unchanged nets
set restored 0
set reshaped {}
foreach net $ruled {
  set copy [$net getGlobalWire]
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
    odb::dbWire_destroy $wire
    [odb::dbWire_create $net] append $copy
    incr restored
  } else {
    lappend reshaped [$net getName]
  }
  odb::dbWire_destroy $copy
}
note "non-default rule nets: $restored wires put back, [llength $reshaped] rerouted [lrange $reshaped 0 4]"

write_db $results/5_2_route.odb
write_sdc -no_timestamp $results/5_1_grt.sdc

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] x y master
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
note "cells: $added added, $moved moved, $resized resized, of [dict size $before]"
note "written $results/5_2_route.odb"
close $report
