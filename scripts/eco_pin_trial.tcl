# ============================================================================
# eco_pin_trial.tcl   trial of the ECO pin move on the placed base
# ============================================================================
#
# openroad -exit -no_init -threads 2 scripts/eco_pin_trial.tcl
# ECO_TRIAL_ODB=<odb> reads another placed database, ECO_TRIAL_DIR=<folder>
# writes elsewhere, and ECO_PIN_PITCH and ECO_PIN_LAYER are passed on to
# flow/eco_pins.tcl.

set project  [file normalize [file join [file dirname [info script]] ..]]
set work     [expr {[info exists ::env(ECO_TRIAL_DIR)] ? [file normalize $::env(ECO_TRIAL_DIR)] :
                    "$project/build/eco_trial"}]
set base_odb [expr {[info exists ::env(ECO_TRIAL_ODB)] ? $::env(ECO_TRIAL_ODB) :
                    "$project/build/flow/results/sky130hd/loure_tical/base/3_place.odb"}]
set misses   0
set lines    {}

proc verdict {name ok detail} {
  global misses lines
  set line [format "%-4s  %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend lines $line
  if {!$ok} {
    incr misses
  }
}

proc figure {name detail} {
  global lines
  set line [format "%-4s  %-30s %s" "" $name $detail]
  puts $line
  lappend lines $line
}

proc finish {} {
  global misses lines work
  lappend lines "eco_pin_trial: $misses misses"
  puts [lindex $lines end]
  set report [open $work/eco_pin_trial.rpt w]
  puts $report [join $lines \n]
  close $report
  exit [expr {$misses ? 1 : 0}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Copy of the base database
# ----------------------------------------------------------------------------

file mkdir $work
if {![file exists $base_odb]} {
  verdict "placed database" 0 "$base_odb not found"
  finish
}
file copy -force $base_odb $work/3_place.odb

# ----------------------------------------------------------------------------
# ECO constraints
# ----------------------------------------------------------------------------

# The copy of the func constraints differs only in the cor_* output delay.
# environment.tcl is copied beside it, because func.sdc sources it from its
# own folder.
set sdc_in [open $project/constraints/func.sdc]
set text   [read $sdc_in]
close $sdc_in
set hits [regsub -all {(set_output_delay \{\*\}\$smp_outside -max) 4\.8( \$cor_outputs)} $text {\1 6.3\2} text]
verdict "ECO output delay" [expr {$hits == 1}] "$hits cor_* output delay lines set from 4.8 to 6.3 ns"
if {$hits != 1} {
  finish
}
set copy [open $work/func_eco.sdc w]
puts -nonewline $copy $text
close $copy
file copy -force $project/constraints/environment.tcl $work/environment.tcl

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

set kit   $project/build/flow/kit
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
set srams [glob -nocomplain $kit/sky130_sram_*.lib]
if {[llength $srams] != 2} {
  verdict "SRAM views" 0 "[llength $srams] SRAM Liberty files in $kit, 2 expected"
  finish
}
foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $srams] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $srams] {
  read_liberty -corner fast $lib
}
read_db $work/3_place.odb
read_sdc $work/func_eco.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]

# Routing layers as the flow configuration sets them
set config [open $project/flow/config.mk]
set settings [read $config]
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $settings -> value]} {
    verdict "routing layers" 0 "$name not found in flow/config.mk"
    finish
  }
  set layers($name) $value
}
set_global_routing_layer_adjustment $layers(MIN_ROUTING_LAYER)-$layers(MAX_ROUTING_LAYER) 0.2
set_routing_layers -signal $layers(MIN_ROUTING_LAYER)-$layers(MAX_ROUTING_LAYER)
set_routing_layers -clock  $layers(MIN_CLK_ROUTING_LAYER)-$layers(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Ports and nets of the move
# ----------------------------------------------------------------------------

# East end first, as the pins are to lie on the north edge
set port_names [list cor_valid]
for {set bit 0} {$bit < 56} {incr bit} {
  lappend port_names "cor_data\[$bit\]"
}
set ports [get_ports $port_names]

# Port nets and, back from each port, the nets of the buffers that the repair
# added or resized, up to the first driver that it left alone
proc eco_nets {names {changed {}}} {
  set nets {}
  foreach name $names {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    while {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![dict exists $changed [$driver getName]] || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

proc net_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Slew and capacitance violators among the given pins
proc rule_violators {pins} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set found {}
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
    if {$pin in $pins && $pin ni $found} {
      lappend found $pin
    }
  }
  return $found
}

proc route_overflow {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    return -1
  }
  return $overflow
}

proc route_length {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  utl::redirectStringBegin
  report_wire_length -net $names -global_route
  set text [utl::redirectStringEnd]
  set total 0.0
  set count 0
  foreach {-> length} [regexp -all -inline -line {global route wire length: ([\d.]+)um} $text] {
    set total [expr {$total + $length}]
    incr count
  }
  return [list $count $total]
}

proc port_slacks {ports} {
  set setup  1e30
  set hold   1e30
  set worst  ""
  foreach port $ports {
    set slack [get_property $port slack_max]
    if {$slack < $setup} {
      set setup $slack
      set worst [get_full_name $port]
    }
    set hold [expr {min($hold, [get_property $port slack_min])}]
  }
  return [list $setup $hold $worst]
}

# ----------------------------------------------------------------------------
# Base figures, east pins
# ----------------------------------------------------------------------------

estimate_parasitics -placement
lassign [port_slacks $ports] base_setup base_hold base_worst
set base_wns [sta::worst_slack -max]
set base_hold_all [sta::worst_slack -min]
utl::redirectStringBegin
report_design_area
set base_area [string trim [utl::redirectStringEnd]]
set base_nets [eco_nets $port_names]
set base_violators [rule_violators [net_pins $base_nets]]

utl::teeStringBegin
global_route -verbose
set base_overflow [route_overflow [utl::teeStringEnd]]
lassign [route_length $base_nets] base_routed base_length

figure "base cor_* setup, 6.3 ns" [format "%+.2f ns at %s, placement parasitics" $base_setup $base_worst]
figure "base design setup" [format "%+.2f ns, func with the ECO output delay" $base_wns]
figure "base design hold, area" [format "%+.2f ns, %s" $base_hold_all $base_area]
figure "base touched nets" [format "%d routed, %.0f um of global route, %d rule violators" \
  $base_routed $base_length [llength $base_violators]]
figure "base global route" "overflow $base_overflow"

# ----------------------------------------------------------------------------
# Pin move
# ----------------------------------------------------------------------------

global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

source $project/flow/eco_pins.tcl

# The router's incremental mode does not see a pin that moves, so each port
# is taken off its net and put back, which marks the net for rerouting.
foreach name $port_names {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
}

# ----------------------------------------------------------------------------
# Repair of the touched nets and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set moved_violators [rule_violators [net_pins [eco_nets $port_names]]]
figure "moved, before repair" "[llength $moved_violators] slew or capacitance violators on the touched nets"

# Every other net is marked do-not-touch for the repair. The base still has
# SRAM read-data nets a hair over their capacitance limit, which the repair
# would otherwise buffer.
set frozen {}
set open_nets [eco_nets $port_names]
foreach net [$block getNets] {
  if {$net ni $open_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
}
repair_design -match_cell_footprint
foreach net $frozen {
  $net setDoNotTouch 0
}

source $project/flow/placement_padding.tcl
set illegal [catch {detailed_placement -max_displacement {700 500}} message]
if {!$illegal} {
  set illegal [catch {check_placement -verbose} message]
}
verdict "cells legal" [expr {!$illegal}] [expr {$illegal ? $message : "detailed placement and check_placement pass"}]

set added   {}
set moved   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] x y master
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}
set base_count [dict size $before]
set changed    [expr {[llength $added] + [llength $moved]}]
set limit      [expr {0.03 * $base_count}]
verdict "instances added or moved" [expr {$changed <= $limit}] \
  [format "%d added, %d moved, %d resized, of %d (limit %.0f, 3%%)" \
    [llength $added] [llength $moved] [llength $resized] $base_count $limit]

set clock_cells {}
foreach name [concat $added $moved $resized] {
  set inst [$block findInst $name]
  if {[regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)} [[$inst getMaster] getName]]} {
    lappend clock_cells $name
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $name
      break
    }
  }
}
verdict "clock cells untouched" [expr {[llength $clock_cells] == 0}] \
  [expr {[llength $clock_cells] ? "changed [lrange $clock_cells 0 3]" : "no clock buffer or gate added, moved or resized"}]

set changed_cells {}
foreach name [concat $added $resized] {
  dict set changed_cells $name 1
}
set touched_nets [eco_nets $port_names $changed_cells]
set own {}
foreach net $touched_nets {
  foreach iterm [$net getITerms] {
    dict set own [[$iterm getInst] getName] 1
  }
}
set stray {}
foreach name [dict keys $changed_cells] {
  if {![dict exists $own $name]} {
    lappend stray $name
  }
}
verdict "repair on touched nets only" [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] ? "[llength $stray] cells changed elsewhere, first [lindex $stray 0]" :
         "every added or resized cell drives a touched net"}]

# ----------------------------------------------------------------------------
# Trial global route of the touched nets
# ----------------------------------------------------------------------------

utl::teeStringBegin
global_route -end_incremental -verbose
set route_log [utl::teeStringEnd]
set overflow [route_overflow $route_log]
regexp {rerouting (\d+) nets} $route_log -> rerouted
verdict "global route" [expr {$overflow == 0}] \
  [expr {$overflow < 0 ? "no congestion report found" :
         "overflow $overflow after rerouting [expr {[info exists rerouted] ? $rerouted : "?"}] nets incrementally"}]

set unreached {}
foreach name $port_names {
  set bterm [$block findBTerm $name]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set reached 0
  foreach guide [[$bterm getNet] getGuides] {
    set box [$guide getBox]
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend unreached $name
  }
}
lassign [route_length [eco_nets $port_names]] moved_routed moved_length
verdict "touched nets reach the pins" [expr {[llength $unreached] == 0}] \
  [expr {[llength $unreached] ? "no guide at [llength $unreached] pins, first [lindex $unreached 0]" :
         [format "%d port nets, %.0f um of global route (base %.0f um)" $moved_routed $moved_length $base_length]}]

# ----------------------------------------------------------------------------
# Pins against the free corner
# ----------------------------------------------------------------------------

set averager {}
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_averager[./]u_mem([0-3])[./]u_macro$} [$inst getName] -> index]} {
    dict set averager $index [$inst getBBox]
  }
}
if {[dict size $averager] != 4} {
  verdict "averager macros" 0 "[dict size $averager] of 4 found"
  finish
}

# The halo of a macro is the smallest hard keep-out that holds it.
proc halo_of {macro boxes} {
  set best ""
  foreach box $boxes {
    if {[$box xMin] <= [$macro xMin] && [$box yMin] <= [$macro yMin] &&
        [$box xMax] >= [$macro xMax] && [$box yMax] >= [$macro yMax] &&
        ($best eq "" || [$box getDX] * [$box getDY] < [$best getDX] * [$best getDY])} {
      set best $box
    }
  }
  return $best
}

set row_top 0
dict for {index box} $averager {
  set row_top [expr {max($row_top, [$box yMax])}]
}
set corner_west [$core xMin]
dict for {index box} $averager {
  if {[$box yMax] == $row_top} {
    set halo [halo_of $box $hard]
    set corner_west [expr {max($corner_west, $halo eq "" ? [$box xMax] : [$halo xMax])}]
  }
}
set corner_east [$core xMax]
figure "free north-east corner" [format "x %.2f to %.2f um, %.1f um past the halo of the last macro on the edge" \
  [microns $corner_west] [microns $corner_east] [microns [expr {$corner_east - $corner_west}]]]

set shapes {}
set faults {}
foreach name $port_names {
  set bterm [$block findBTerm $name]
  set pins  [$bterm getBPins]
  set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $pins] pins and [llength $boxes] shapes"
    continue
  }
  set shape [lindex $boxes 0]
  if {[$shape yMax] != [$die yMax] || [$shape yMin] <= [$core yMax]} {
    lappend faults "$name not on the north edge"
  }
  if {[[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "$name [[lindex $pins 0] getPlacementStatus]"
  }
  dict set shapes $name $shape
}
verdict "pins on the north edge" [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [lindex $faults 0] : "57 pins, one shape each, on the die's north edge"}]
if {[dict size $shapes] != 57} {
  finish
}

set outside {}
set covered {}
dict for {name shape} $shapes {
  if {[$shape xMin] < $corner_west || [$shape xMax] > $corner_east} {
    lappend outside $name
  }
  foreach box $hard {
    if {[$box xMin] < [$shape xMax] && [$box xMax] > [$shape xMin] && [$box yMax] > $row_top} {
      lappend covered $name
      break
    }
  }
}
set first [dict get $shapes [lindex $port_names end]]
set last  [dict get $shapes [lindex $port_names 0]]
verdict "pins in the free corner" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "[llength $outside] outside, first [lindex $outside 0]" :
         [format "x %.2f to %.2f um, %.1f um of %.1f um" [microns [$first xMin]] [microns [$last xMax]] \
           [microns [expr {[$last xMax] - [$first xMin]}]] [microns [expr {$corner_east - $corner_west}]]]}]
verdict "pins over no keep-out" [expr {[llength $covered] == 0}] \
  [expr {[llength $covered] ? "[llength $covered] pins above a hard keep-out, first [lindex $covered 0]" :
         "no macro row keep-out under any pin"}]

set layer_faults {}
set grid_faults {}
set pitch_faults {}
set order_faults {}
set pitch     2.76
set previous  ""
foreach name $port_names {
  set shape [dict get $shapes $name]
  set layer [$shape getTechLayer]
  set level [$layer getRoutingLevel]
  set width [expr {min([$shape getDX], [$shape getDY])}]
  if {$level < [[$tech findLayer $layers(MIN_ROUTING_LAYER)] getRoutingLevel] ||
      $level > [[$tech findLayer $layers(MAX_ROUTING_LAYER)] getRoutingLevel] ||
      [$layer getDirection] ne "VERTICAL" || $width < [$layer getWidth] ||
      [$shape getDX] * [$shape getDY] < [$layer getArea] * $dbu * $dbu} {
    lappend layer_faults "$name on [$layer getName], [microns [$shape getDX]] x [microns [$shape getDY]] um"
  }
  set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set grid   [$block findTrackGrid $layer]
  if {$grid eq "NULL" || $centre ni [$grid getGridX]} {
    lappend grid_faults $name
  }
  if {$previous ne ""} {
    set step [expr {$previous - $centre}]
    if {$step <= 0} {
      lappend order_faults "$name east of the pin before it"
    } elseif {abs($step - round($pitch * $dbu)) > 1} {
      lappend pitch_faults [format "%s %.2f um" $name [microns $step]]
    }
  }
  set previous $centre
}
verdict "bus order" [expr {[llength $order_faults] == 0}] \
  [expr {[llength $order_faults] ? [lindex $order_faults 0] : "cor_valid at the east end, cor_data\[0\] to \[55\] westward"}]
verdict "pin pitch" [expr {[llength $pitch_faults] == 0 && [llength $grid_faults] == 0}] \
  [expr {[llength $pitch_faults] ? "[llength $pitch_faults] steps off $pitch um, first [lindex $pitch_faults 0]" :
         [llength $grid_faults] ? "[llength $grid_faults] pins off the track grid, first [lindex $grid_faults 0]" :
         "every step $pitch um, every centre on a track"}]
verdict "pin layer" [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [lindex $layer_faults 0] :
         "[[$first getTechLayer] getName], vertical, [microns [$first getDX]] x [microns [$first getDY]] um"}]

# Every pin shape of the block against the moved ones, with the layer spacing
set crowded {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict for {name shape} $shapes {
        if {[$bterm getName] eq $name || [$box getTechLayer] ne [$shape getTechLayer]} {
          continue
        }
        set space [[$shape getTechLayer] getSpacing]
        if {[$box xMin] < [$shape xMax] + $space && [$box xMax] > [$shape xMin] - $space &&
            [$box yMin] < [$shape yMax] + $space && [$box yMax] > [$shape yMin] - $space} {
          lappend crowded "$name and [$bterm getName]"
        }
      }
    }
  }
}
verdict "pin overlap" [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? "[llength $crowded] pairs, first [lindex $crowded 0]" : "no two pin shapes closer than the layer spacing"}]

# The pins must leave A3 a whole strip of its own under them.
set a3_halo [halo_of [dict get $averager 3] $hard]
if {$a3_halo eq ""} {
  verdict "clearance to A3 halo" 0 "no hard keep-out holds A3"
} else {
  set clearance 1e30
  dict for {name shape} $shapes {
    set dx [expr {max([$a3_halo xMin] - [$shape xMax], [$shape xMin] - [$a3_halo xMax], 0)}]
    set dy [expr {max([$a3_halo yMin] - [$shape yMax], [$shape yMin] - [$a3_halo yMax], 0)}]
    set clearance [expr {min($clearance, hypot($dx, $dy))}]
  }
  set over_a3 0
  dict for {name shape} $shapes {
    if {[$shape xMin] < [$a3_halo xMax]} {
      incr over_a3
    }
  }
  verdict "clearance to A3 halo" [expr {[microns $clearance] >= 25.0}] \
    [format "%.1f um (at least 25), %d pins above A3 and its halo" [microns $clearance] $over_a3]
}

# ----------------------------------------------------------------------------
# Timing of the cor_* paths, ECO budget
# ----------------------------------------------------------------------------

estimate_parasitics -placement
lassign [port_slacks $ports] setup hold worst
set wns [sta::worst_slack -max]
set violators [rule_violators [net_pins $touched_nets]]

verdict "cor_* setup, 6.3 ns" [expr {$setup >= 0}] \
  [format "%+.2f ns at %s, placement parasitics (base %+.2f)" $setup $worst $base_setup]
verdict "cor_* hold" [expr {$hold >= 0}] [format "%+.2f ns, fast corner (base %+.2f)" $hold $base_hold]
verdict "design setup" [expr {$wns >= 0}] [format "%+.2f ns, func with the ECO output delay (base %+.2f)" $wns $base_wns]
utl::redirectStringBegin
report_design_area
set area_text [utl::redirectStringEnd]
figure "design hold, area" [format "%+.2f ns, %s" [sta::worst_slack -min] [string trim $area_text]]
verdict "touched nets design rules" [expr {[llength $violators] == 0}] \
  [expr {[llength $violators] ? "[llength $violators] slew or capacitance violators, first [lindex $violators 0]" :
         "no slew or capacitance violation after repair"}]

utl::redirectStringBegin
report_checks -to $ports -path_delay max -scenes slow -fields {fanout cap slew} -digits 3
set worst_path [utl::redirectStringEnd]

estimate_parasitics -global_routing
lassign [port_slacks $ports] routed_setup routed_hold routed_worst
figure "cor_* setup, global route" [format "%+.2f ns at %s, hold %+.2f ns" $routed_setup $routed_worst $routed_hold]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $work/eco_pin_trial.odb
write_pin_placement $work/eco_pin_order.tcl
set paths [open $work/eco_pin_trial_path.rpt w]
puts $paths $worst_path
close $paths

finish
