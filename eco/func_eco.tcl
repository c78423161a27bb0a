# ============================================================================
# func_eco.tcl   placement and routing of the functional patch
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set base_odb $::env(FUNC_BASE_ODB)
set edits    $::env(FUNC_EDITS)
set results $::env(FUNC_RESULTS)
set reports $::env(FUNC_REPORTS)
set touched_list $::env(FUNC_TOUCHED)
set cells_list   $::env(FUNC_CELLS)
set sram_limit   [expr {[info exists ::env(FUNC_SRAM_SLEW)] ? $::env(FUNC_SRAM_SLEW) : ""}]
if {![info exists ::env(LOURE_CONSTRAINTS)]} {
  set ::env(LOURE_CONSTRAINTS) $project/constraints
}

file mkdir $results $reports
set report [open $reports/func_eco.rpt [expr {[info exists ::env(FUNC_RESUME)] ? "a" : "w"}]]

proc note {text} {
  puts $::report $text
  flush $::report
  puts "FUNC $text"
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

proc read_names {path} {
  set source [open $path]
  set names [split [string trim [read $source]] \n]
  close $source
  return $names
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
# FUNC_RESUME names a database that this stage wrote after detailed routing
# with no violation; the stage then goes on from there, with the state that
# it wrote beside it.
set resume [info exists ::env(FUNC_RESUME)]
set start_odb [expr {$resume ? $::env(FUNC_RESUME) : $base_odb}]
if {![file exists $start_odb]} {
  stop "database $start_odb not found"
}
read_db $start_odb

set ::clock_tree_built 1
# FUNC_TIMING_SPEF (a folder of CORNER.spef from a sign-off run) asks for
# the timing repair of the patch on its routed database, which is judged
# with the sign-off constraints of func mode.
set timing_repair [expr {$resume && [info exists ::env(FUNC_TIMING_SPEF)]}]
# The port budgets count from the mean clock arrival, which the sign-off
# constraints find only with the parasitics in place, so in the repair they
# are read after the parasitics (below).
if {!$timing_repair} {
  read_sdc $project/constraints/flow.sdc
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Clock cells stay out of the repair, so that nothing it adds can be taken
# for part of the frozen tree.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clk*}

set min_layer [flow_setting MIN_ROUTING_LAYER]
set max_layer [flow_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer
set_routing_layers -clock  [flow_setting MIN_CLK_ROUTING_LAYER]-$max_layer
source $project/flow/pre_global_route.tcl

# The base's routes already fill the capacity that the flow's adjustments
# leave, so at those settings the incremental router detours the patch nets
# by hundreds of microns around the control port. The patch is routed with
# less held back, and the detailed router finds the tracks.
set patch_adjustment [expr {[info exists ::env(FUNC_ADJUSTMENT)] ? $::env(FUNC_ADJUSTMENT) : "0.20 0.15 0.05 0.05"}]
foreach layer {met1 met2 met3 met4} value $patch_adjustment {
  set_global_routing_layer_adjustment $layer $value
}

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Procedures and settings of the stage
# ----------------------------------------------------------------------------

set guide_layers {li1 met1 met2 met3 met4}
set guide_margin [expr {round(20 * [$block getDbUnitsPerMicron])}]
set route_options [expr {[info exists ::env(FUNC_ROUTE_OPTIONS)] ? $::env(FUNC_ROUTE_OPTIONS) : ""}]

# Every base cell is locked, so that the legalizer moves only the patch cells
# into free sites next to where the patch put them.
proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::project/flow/placement_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

# Each touched net is connected again, which marks it for the incremental
# router, and loses its wire.
proc mark_for_routing {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets whose guides are one box, the same on every layer, as this stage gave
# them up to run 22. A net of the global router confined to one
# gcell has guides smaller than the margin on each side, and is left out.
proc boxed_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] != [llength $::guide_layers]} {
      continue
    }
    set rects {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rects [lsort -unique $rects]
    if {[llength $rects] != 1} {
      continue
    }
    lassign [lindex $rects 0] x0 y0 x1 y1
    if {$x1 - $x0 + $y1 - $y0 > 4 * $::guide_margin} {
      lappend found $net
    }
  }
  return $found
}

# The incremental router also rips up and reroutes nets of the base around
# the patch, destroying their wires, the clock trunk among them. Every wire
# of the base is therefore copied to its net's global wire before each
# round, and put back where the router took it, so that only the nets whose
# pins changed are routed again.
proc hold_wires {{skip {}}} {
  set held 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $skip} {
      continue
    }
    if {[$net getGlobalWire] ne "NULL"} {
      odb::dbWire_destroy [$net getGlobalWire]
    }
    [odb::dbWire_create $net 1] append [$net getWire]
    incr held
  }
  return $held
}

proc restore_wires {{skip {}}} {
  set restored {}
  foreach net [$::block getNets] {
    set copy [$net getGlobalWire]
    if {$copy eq "NULL" || $net in $skip} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      [odb::dbWire_create $net] append $copy
      lappend restored [$net getName]
    }
    odb::dbWire_destroy $copy
  }
  return $restored
}

proc incremental_route {label} {
  utl::teeStringBegin
  global_route -end_incremental -verbose {*}$::route_options
  set route_log [utl::teeStringEnd]
  set rerouted 0
  regexp {rerouting (\d+) nets} $route_log -> rerouted
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    set overflow "?"
  }
  note "$label: $rerouted nets rerouted, overflow $overflow"
  if {$overflow ne "0" && "-allow_congestion" ni $::route_options} {
    stop "global route overflow $overflow"
  }
}

proc patch_timing {label} {
  foreach {corner kind} {slow max fast min} {
    utl::redirectStringBegin
    report_checks -path_delay $kind -corner $corner -to $::endpoints -group_path_count 1
    set text [utl::redirectStringEnd]
    set slack "?"
    regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
    set worst [sta::worst_slack_cmd $kind]
    note [format "%s %s %s: worst slack into the patch %s ns, design %.3f ns" $label $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] $slack $worst]
  }
  report_checks -path_delay max -corner slow -to $::endpoints -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 > $::reports/patch_setup_$label.rpt
  report_checks -path_delay min -corner fast -to $::endpoints -group_path_count 3 -digits 3 \
    > $::reports/patch_hold_$label.rpt
}

proc changed_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {$inst in $::patch_cells || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $::before $name] || [[$inst getMaster] getName] ne [lindex [dict get $::before $name] 2]} {
      lappend found $inst
    }
  }
  return $found
}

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
proc route_details {{options {}}} {
  global block reports results touched
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/func_route_drc.rpt -output_maze $results/func_maze.log -verbose 1 {*}$options} message]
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

# Nets named in the router's report, power, ground and the held
# non-default-rule nets aside
proc violation_nets {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$::block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $::ruled && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# After a detailed routing of the repaired nets, the router can hold a few
# faults in the crowded patch region for dozens of iterations without
# clearing them (run 19's trial: 16 from the 20th to the 26th). Each pass is
# therefore cut at FUNC_ROUTE_ITERATIONS iterations, and the nets named in
# its remaining faults lose their wires and are routed again from new
# guides, up to three passes.
set route_iterations [expr {[info exists ::env(FUNC_ROUTE_ITERATIONS)] ? $::env(FUNC_ROUTE_ITERATIONS) : 25}]

proc route_clean {label} {
  global touched ruled
  for {set pass 1} {1} {incr pass} {
    set violations [route_details [list -droute_end_iter $::route_iterations]]
    note "$label: detailed routing pass $pass, $violations violations"
    if {$violations == 0 || $pass == 3} {
      return $violations
    }
    set nets [violation_nets $::reports/func_route_drc.rpt]
    if {[llength $nets] == 0} {
      return $violations
    }
    global_route -start_incremental
    mark_for_routing $nets
    foreach net $nets {
      if {$net ni $touched} {
        lappend touched $net
      }
    }
    hold_wires $ruled
    incremental_route "$label, nets of the remaining faults"
    set restored [restore_wires $ruled]
    note "$label: wires of [llength $nets] nets in the remaining faults taken off, [llength $restored] other wires put back"
  }
}

if {!$resume} {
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
  # Patch
  # ----------------------------------------------------------------------------

  # The edits of the patch stage are made again here, inside the incremental
  # routing session, so that the router sees every changed net.
  set full_route [info exists ::env(FUNC_FULL_ROUTE)]
  if {!$full_route} {
    global_route -start_incremental
  }

  set db [ord::get_db]
  source $edits

  set patch_cells {}
  foreach name [read_names $cells_list] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "patch cell $name not in the database"
    }
    lappend patch_cells $inst
  }
  set touched {}
  foreach name [read_names $touched_list] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "touched net $name not in the database"
    }
    lappend touched $net
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  note "patch: [llength $patch_cells] cells added, $removed removed, [llength $touched] nets touched"

  # ----------------------------------------------------------------------------
  # Placement of the patch
  # ----------------------------------------------------------------------------

  set start {}
  foreach inst $patch_cells {
    dict set start [$inst getName] [$inst getLocation]
  }
  legalize $patch_cells
  set distance 0
  set farthest 0
  foreach inst $patch_cells {
    lassign [dict get $start [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set step [expr {abs($new_x - $x) + abs($new_y - $y)}]
    set distance [expr {$distance + $step}]
    set farthest [expr {max($farthest, $step)}]
  }
  set dbu [$block getDbUnitsPerMicron]
  note [format "legalized %d patch cells, mean move %.1f um, largest %.1f um" [llength $patch_cells] \
    [expr {$distance / double([llength $patch_cells]) / $dbu}] [expr {$farthest / double($dbu)}]]

  mark_for_routing $touched

  # The patch lies in the most crowded region of the base, below the history
  # SRAM, where the base's own guides use the whole global-routing capacity. The
  # router then sends patch nets around the region, up to millimetres for a net
  # whose pins are 300 um apart, although the detailed routes of the base leave
  # tracks free there. Guides that leave the pins' box by more than a margin are
  # therefore replaced by that box on every routing layer, within which the
  # detailed router finds the tracks.

  if {$full_route} {
    source [string map {_edits.tcl _late_edits.tcl} $edits]
    utl::teeStringBegin
    global_route -verbose {*}$route_options
    set route_log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
      set overflow "?"
    }
    note "global route of every net, wires kept: overflow $overflow"
    if {$overflow ne "0"} {
      stop "global route overflow $overflow"
    }
  } else {
    hold_wires
    incremental_route "first incremental route"
    set restored [restore_wires]
    note "wires of [llength $restored] base nets that the router took put back [lrange $restored 0 4]"
    source [string map {_edits.tcl _late_edits.tcl} $edits]
  }
  # The touched nets keep the global router's guides. Up to run 22 this
  # stage gave the nets that the global router sent far round their pins'
  # box on every layer instead; with those boxes the first detailed routing
  # took 153 minutes (run 19), and without them 61.5 (run 23).

  # ----------------------------------------------------------------------------
  # Timing of the patch
  # ----------------------------------------------------------------------------

  estimate_parasitics -placement

  set endpoints {}
  foreach inst $patch_cells {
    if {[[$inst getMaster] isSequential]} {
      foreach pin {D DE} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend endpoints [get_pins "[$inst getName]/$pin"]
        }
      }
    }
  }
  foreach name [read_names [string map {.txt _endpoints.txt} $touched_list]] {
    lappend endpoints [get_pins $name]
  }
  note "[llength $endpoints] patch endpoints"
  patch_timing placed

  write_db $results/5_1_patch_grt.odb
  if {[info exists ::env(FUNC_STOP)]} {
    close $report
    exit 0
  }

  # ----------------------------------------------------------------------------
  # Repair of the touched nets and the SRAM inputs
  # ----------------------------------------------------------------------------

  global_route -start_incremental

  # Only the touched nets may change here, so every other net is held.
  set held {}
  foreach net [$block getNets] {
    if {$net ni $touched && ![$net isSpecial] && ![$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 1
    }
  }
  repair_design -slew_margin [flow_setting SLEW_MARGIN] -cap_margin [flow_setting CAP_MARGIN]
  foreach net $held {
    $net setDoNotTouch 0
  }

  set patch_repair [changed_cells]
  note "repair of the touched nets: [llength $patch_repair] cells added or resized"

  set sram_repair {}
  if {$sram_limit ne ""} {
    source $project/eco/sram_slew.tcl
    set sram_repair [sram_slew_repair $sram_limit]
    note "SRAM input slew repair to $sram_limit ns: [llength $sram_repair] cells added or resized"
  }

  set repaired [changed_cells]
  if {[llength $repaired]} {
    legalize [concat $patch_cells $repaired]
    set nets {}
    foreach inst $repaired {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    mark_for_routing $nets
    foreach net $nets {
      if {$net ni $touched} {
        lappend touched $net
      }
    }
  }
  hold_wires
  incremental_route "second incremental route"
  set restored [restore_wires]
  note "wires of [llength $restored] base nets that the router took put back [lrange $restored 0 4]"

  estimate_parasitics -placement
  patch_timing routed_globally

  # ----------------------------------------------------------------------------
  # Detailed routing
  # ----------------------------------------------------------------------------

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

  # State for a restart from the routed database (FUNC_RESUME)
  set state [open $results/func_state.tcl w]
  puts $state "# Written by eco/func_eco.tcl before detailed routing"
  puts $state [list set before $before]
  puts $state [list set base_antennas $base_antennas]
  set names {}
  foreach net $touched {
    lappend names [$net getName]
  }
  puts $state [list set touched_names $names]
  close $state

  set violations [route_details]
  note "detailed routing: $violations violations"
  if {$violations != 0} {
    stop "$violations router violations"
  }
  write_db $results/5_2_drt.odb
  note "written $results/5_2_drt.odb"
} else {
  source $results/func_state.tcl
  set patch_cells {}
  foreach name [read_names $cells_list] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "patch cell $name not in the database"
    }
    lappend patch_cells $inst
  }
  set touched {}
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "touched net $name not in the database"
    }
    lappend touched $net
  }
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getGlobalWire] ne "NULL"} {
      lappend ruled $net
    }
  }
  set violations 0
  note "resumed from $start_odb: [llength $patch_cells] patch cells, [llength $touched] touched nets, [llength $ruled] held non-default-rule wires"
  if {[info exists ::env(FUNC_STOP)]} {
    close $report
    exit 0
  }
}

# ----------------------------------------------------------------------------
# Timing repair of the patch on its routed database
# ----------------------------------------------------------------------------

# With the sign-off run's extracted parasitics, cells are resized; registers,
# macros and every cell on a clock net are held. Gates of the patch (named
# eco11_*) are also stepped one size at a time on the worst paths, SRAM
# inputs that stay slow get a buffer each (sram11_*), and the paths from
# adc_* are repaired against the north revision's constraints as well. The
# changed cells are legalized with the rest locked, their nets lose their
# wires and are routed again, and the antenna rounds below follow.
proc design_slacks {label} {
  foreach {corner kind} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      stop "no $kind path at $corner"
    }
    note [format "%s %s %s: worst slack %.3f ns at %s" $label $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return $state
}

proc hold_ruled {} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getGlobalWire] ne "NULL"} {
      odb::dbWire_destroy [$net getGlobalWire]
    }
    [odb::dbWire_create $net 1] append [$net getWire]
    lappend held $net
  }
  return $held
}

# The ECO gate with the longest stage delay on the worst path at ss is made
# one size stronger, until that path has the given slack or no ECO gate on it
# can be made stronger; with a list of start pins, only paths from them count.
# Returns the count of gates stepped.
proc step_eco_gates {max_steps target from} {
  global block db
  set stepped 0
  for {set step 0} {$step < $max_steps} {incr step} {
    if {[llength $from]} {
      set path [lindex [find_timing_paths -from $from -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    } else {
      set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    }
    if {$path eq "" || [get_property $path slack] >= $target} {
      break
    }
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      if {$previous ne "" && [string match eco11_* $inst_name] && [get_property $pin direction] eq "output"} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && $arrival - $previous > $best_delay} {
          if {[regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem size]} {
            foreach bigger {2 4 8} {
              if {$bigger > $size && [$db findMaster $stem$bigger] ne "NULL"} {
                set best [list $inst [$db findMaster $stem$bigger]]
                set best_delay [expr {$arrival - $previous}]
                break
              }
            }
          }
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      break
    }
    [lindex $best 0] swapMaster [lindex $best 1]
    incr stepped
  }
  return $stepped
}

# Constraints read again on the extracted database: the SDC, then the
# parasitics of both corners once more, as at the start of the repair.
proc read_constraints {sdc} {
  global project spef_dir
  read_sdc $project/$sdc
  set_propagated_clock [all_clocks]
  foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_spef -corner $corner $spef_dir/$name.spef
  }
}

if {$timing_repair} {
  # The first routing's box guides are replaced before this stage by guides
  # along each net's routed wires (eco/wire_guides.py). A box guide on every
  # layer, once its net is in a fault, makes the router's guide-tile
  # iterations search the whole box on one thread: one such iteration took
  # 54 minutes with boxes on the repaired nets (run 20), and over 33 with
  # boxes left on the first routing's nets (run 21). The global router
  # leaves the guides of a net whose pins did not move as they are, so a
  # resized cell's nets keep them too.
  set boxed [boxed_nets]
  if {[llength $boxed]} {
    stop "[llength $boxed] nets with box guides, first [[lindex $boxed 0] getName]: run eco/wire_guides.py first"
  }
  set spef_dir $::env(FUNC_TIMING_SPEF)
  foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    if {![file exists $spef_dir/$name.spef]} {
      stop "$spef_dir/$name.spef missing"
    }
    read_spef -corner $corner $spef_dir/$name.spef
  }
  # FUNC_TIMING_SDC names the func-mode constraints to repair against.
  set timing_sdc [expr {[info exists ::env(FUNC_TIMING_SDC)] ? $::env(FUNC_TIMING_SDC) : "constraints/func.sdc"}]
  note "timing repair against $timing_sdc"
  read_sdc $project/$timing_sdc
  set_propagated_clock [all_clocks]
  foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_spef -corner $corner $spef_dir/$name.spef
  }
  design_slacks "routed, extracted"
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > $reports/timing_before_slow.rpt

  set before_repair [cell_state]
  set cell_nets {}
  foreach inst [$block getInsts] {
    if {[string match eco11_* [$inst getName]]} {
      set names {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend names [$net getName]
        }
      }
      dict set cell_nets [$inst getName] $names
    }
  }
  global_route -start_incremental
  # The repair only resizes cells: a resized cell keeps its nets and their
  # extracted wires, so the timing that the repair works from stays that of
  # the routed database. Registers and every cell on a clock net keep their
  # sizes, so that the clock tree and its sinks stay as in the base.
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  note "timing repair: [llength $held] registers and clock cells held"
  # FUNC_SETUP_MARGIN is the margin that the repair works to, and
  # FUNC_SETUP_TARGET the slack to which ECO gates are stepped: 0.05 and
  # 0.02 ns in the first round. Rerouting the repaired nets moved the
  # worst path by -0.11 ns in run 22, so the second round, on the routed
  # result, works to 0.15 ns.
  set setup_margin [expr {[info exists ::env(FUNC_SETUP_MARGIN)] ? $::env(FUNC_SETUP_MARGIN) : 0.05}]
  set setup_target [expr {[info exists ::env(FUNC_SETUP_TARGET)] ? $::env(FUNC_SETUP_TARGET) : 0.02}]
  note "timing repair: setup margin $setup_margin ns, ECO gates stepped to $setup_target ns"
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_last_gasp -verbose
  design_slacks "resized, extracted"

  # Where the repair stops short, the ECO gate with the longest stage delay
  # on the worst path is made one size stronger, until that path meets.
  set stepped [step_eco_gates 40 $setup_target {}]
  note "timing repair: $stepped ECO gates on the worst paths made one size stronger"

  # Slew and capacitance over the limits at an ECO gate's output or at its
  # loads: the gate is made one size stronger, for up to three rounds.
  set upsized 0
  foreach round {1 2 3} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [utl::redirectStringEnd]
    set over {}
    foreach line [split $text \n] {
      set first [lindex [string trim $line] 0]
      if {[string first / $first] > 0} {
        dict set over $first 1
      }
    }
    set swapped 0
    foreach inst [$block getInsts] {
      if {![string match eco11_* [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
      }
      set hit 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[dict exists $over "[$inst getName]/[[$iterm getMTerm] getName]"]} {
          set hit 1
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[dict exists $over "[[$load getInst] getName]/[[$load getMTerm] getName]"]} {
            set hit 1
          }
        }
      }
      if {!$hit || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem size]} {
        continue
      }
      foreach bigger {2 4 8} {
        if {$bigger > $size && [$db findMaster $stem$bigger] ne "NULL"} {
          $inst swapMaster [$db findMaster $stem$bigger]
          incr swapped
          break
        }
      }
    }
    incr upsized $swapped
    if {$swapped == 0} {
      break
    }
  }
  note "timing repair: $upsized ECO gates made one size stronger for slew and capacitance"

  # SRAM inputs over the 0.5 ns bound with the extracted wires: the driver of
  # each such net is made one size stronger (a register or clock cell keeps
  # its size), for up to four rounds, against 0.45 ns.
  set sram_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_macros [get_cells [$inst getName]]
    }
  }
  set sram_steps {}
  foreach round {1 2 3 4} {
    set drivers {}
    foreach macro $sram_macros {
      foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {clk0 clk1}} {
          continue
        }
        if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew] || $slew <= 0.45} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell_name [get_full_name [get_cells -of_objects $driver]]
          if {$cell_name ni $drivers} {
            lappend drivers $cell_name
          }
        }
      }
    }
    set swapped 0
    foreach name $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [string match *clk* [[$inst getMaster] getName]]} {
        continue
      }
      if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem size]} {
        continue
      }
      foreach bigger {2 4 6 8 12 16} {
        if {$bigger > $size && [$db findMaster $stem$bigger] ne "NULL"} {
          $inst swapMaster [$db findMaster $stem$bigger]
          lappend sram_steps $name
          incr swapped
          break
        }
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  note "timing repair: [llength $sram_steps] SRAM input drivers made stronger, [llength [lsort -unique $sram_steps]] cells"
  design_slacks "resized for the SRAM inputs, extracted"

  # An SRAM input still over 0.45 ns whose driver cannot be made stronger (a
  # buf_16, a register or a clock cell) has a long wire or other loads behind
  # it. It gets a buffer of its own, sky130_fd_sc_hd__buf_8, that drives that
  # pin alone over a short wire. Run 20 put the buffer beside the driver,
  # where it drove the whole wire: with 0.14 to 0.17 pF of routed wire a
  # buf_8 gave 0.37 to 0.44 ns at its output at ss and the pins 0.56 to
  # 0.65 ns, and a buf_16 0.24 and 0.51 ns. The buffer is therefore put on
  # the line from the pin to the driver, FUNC_SRAM_BUFFER_REACH um from the
  # pin (or at the driver, if that is nearer), where the wire to the pin is
  # short and the rows are not those in front of the SRAM's pin edge, which
  # are full of antenna diodes (run 18's first try, with the buffers at the
  # pins, had one legalized 204 um away). The driver then drives the long
  # wire to the buffer's input, against the design-wide 1.5 ns.
  set sram_buffers {}
  set sram_buffer_reach [expr {[info exists ::env(FUNC_SRAM_BUFFER_REACH)] ? $::env(FUNC_SRAM_BUFFER_REACH) : 120.0}]
  set buffer_macros [expr {[info exists ::env(FUNC_SRAM_BUFFERS)] && !$::env(FUNC_SRAM_BUFFERS) ? {} : $sram_macros}]
  foreach macro $buffer_macros {
    set macro_inst [$block findInst [get_full_name $macro]]
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {clk0 clk1}} {
        continue
      }
      if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew] || $slew <= 0.45} {
        continue
      }
      set iterm [$macro_inst findITerm [get_property $pin lib_pin_name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "SRAM pin [get_full_name $pin] not found in the database"
      }
      set old_net [$iterm getNet]
      set driver ""
      foreach candidate [$old_net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        stop "SRAM pin [get_full_name $pin]: its net [$old_net getName] has no cell driver"
      }
      set pin_box [$iterm getBBox]
      set driver_box [$driver getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double([$block getDbUnitsPerMicron])}]
      set size 8
      set reach [expr {min(1.0, $sram_buffer_reach / max($distance, 1.0))}]
      set bx [expr {round($px + $reach * ($dx - $px))}]
      set by [expr {round($py + $reach * ($dy - $py))}]
      # Names not yet in the database, as an earlier round may have added
      # buffers of its own
      set index [llength $sram_buffers]
      while {[$block findInst "sram11_buf_$index"] ne "NULL" || [$block findNet "sram11_net_$index"] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_$size] "sram11_buf_$index"]
      set new_net [odb::dbNet_create $block "sram11_net_$index"]
      # The macro is held with the registers and clock cells; only its pin's
      # net changes here.
      set macro_held [$macro_inst isDoNotTouch]
      $macro_inst setDoNotTouch 0
      $iterm disconnect
      [$buffer findITerm A] connect $old_net
      [$buffer findITerm X] connect $new_net
      $iterm connect $new_net
      $macro_inst setDoNotTouch $macro_held
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      lappend sram_buffers [list $buffer $iterm $driver]
      note [format "timing repair: SRAM pin %s at %.3f ns buffered by sram11_buf_%d (buf_%d), driver %s %.1f um away" \
        [get_full_name $pin] $slew $index $size [[$driver getInst] getName] $distance]
    }
  }
  if {[llength $sram_buffers]} {
    global_connect
  }
  note "timing repair: [llength $sram_buffers] SRAM inputs buffered up to $sram_buffer_reach um from the pin[expr {[llength $buffer_macros] ? {} : { (buffers not asked for)}}]"

  # The north revision starts from this database, with 6.0 ns of the cycle
  # outside for adc_* where the base has 4.8 ns, and its ECO moves only the
  # cor_* pins. Paths from adc_* are therefore judged here against its
  # constraints too, and ECO gates on them stepped until they meet with
  # 0.1 ns to spare. Paths to cor_* are not: their wires change there.
  set north_sdc [expr {[info exists ::env(FUNC_TIMING_NORTH_SDC)] ? $::env(FUNC_TIMING_NORTH_SDC) : ""}]
  if {$north_sdc ne ""} {
    read_constraints $north_sdc
    set adc_ports [get_ports {adc_data[*] adc_frame}]
    set path [lindex [find_timing_paths -from $adc_ports -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    note [format "against %s, from adc_*: worst slow setup slack %.3f ns at %s" $north_sdc \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -from $adc_ports -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $reports/timing_north_before_slow.rpt
    # Paths to cor_* are left out: their wires change in the north revision,
    # whose own sign-off judges them. The exception goes again afterwards.
    set_false_path -to [get_ports {cor_data[*] cor_valid}]
    repair_timing -setup -setup_margin 0.15 -sequence sizeup -skip_last_gasp -verbose
    set path [lindex [find_timing_paths -from $adc_ports -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    note [format "timing repair against %s: resized; from adc_*: worst slow setup slack %.3f ns at %s" $north_sdc \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    set stepped_north [step_eco_gates 60 0.1 $adc_ports]
    unset_path_exceptions -to [get_ports {cor_data[*] cor_valid}]
    set path [lindex [find_timing_paths -from $adc_ports -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    note [format "timing repair: %d ECO gates made one size stronger for the north budgets; from adc_*: worst slow setup slack %.3f ns at %s" \
      $stepped_north [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    set path [lindex [find_timing_paths -from $adc_ports -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
    note [format "against %s, from adc_*: worst fast hold slack %.3f ns at %s" $north_sdc \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -from $adc_ports -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $reports/timing_north_after_slow.rpt
    read_constraints $timing_sdc
    design_slacks "stepped for the north budgets, against $timing_sdc, extracted"
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  if {[info exists ::env(FUNC_TIMING_DRY)]} {
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $reports/timing_dry_slow.rpt
    close $report
    exit 0
  }
  design_slacks "repaired, extracted"

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $before_repair $name] || [[$inst getMaster] getName] ne [lindex [dict get $before_repair $name] 2]} {
      lappend changed $inst
    }
  }
  set removed_here 0
  foreach name [dict keys $before_repair] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_here
    }
  }
  note "timing repair: [llength $changed] cells resized or added, $removed_here removed"
  if {[llength $changed] == 0 && $removed_here == 0} {
    stop "timing repair changed nothing"
  }
  legalize $changed
  foreach entry $sram_buffers {
    lassign $entry buffer iterm driver
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set box [$buffer getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {other name} [list $driver driver $iterm pin] {
      set other_box [$other getBBox]
      set d [expr {(abs($bx - ([$other_box xMin] + [$other_box xMax]) / 2) + abs($by - ([$other_box yMin] + [$other_box yMax]) / 2)) / $units}]
      set distance_$name $d
    }
    note [format "timing repair: %s legalized at (%.1f, %.1f) um, %.1f um from its driver, %.1f um from the SRAM pin" \
      [$buffer getName] [expr {$bx / $units}] [expr {$by / $units}] $distance_driver $distance_pin]
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  # Nets of removed cells lost pins too
  foreach name [dict keys $before_repair] {
    if {[$block findInst $name] ne "NULL" || ![dict exists $cell_nets $name]} {
      continue
    }
    foreach net_name [dict get $cell_nets $name] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  mark_for_routing $nets
  foreach net $nets {
    if {$net ni $touched} {
      lappend touched $net
    }
  }
  hold_wires
  incremental_route "timing repair incremental route"
  set restored [restore_wires]
  note "wires of [llength $restored] base nets that the router took put back [lrange $restored 0 4]"
  # These nets keep the global router's guides. A box guide on every layer,
  # once its net is in a fault, makes the router's guide-tile pass search the
  # whole box on one thread: with the boxes this pass spent 54 minutes in one
  # such iteration (run 20), without them 14.

  set ruled [hold_ruled]
  note "detailed routing: [llength $nets] nets of the timing repair, wires of [llength $ruled] nets with a non-default rule held"
  set violations [route_clean "timing repair"]
  note "detailed routing after the timing repair: $violations violations"
  if {$violations != 0} {
    stop "$violations router violations"
  }
  write_db $results/5_2_timing_drt.odb
  note "written $results/5_2_timing_drt.odb"
  # FUNC_TIMING_ONLY stops here; the antenna rounds then run in a session of
  # their own, resumed from this database (make func-timing).
  if {[info exists ::env(FUNC_TIMING_ONLY)]} {
    close $report
    exit 0
  }
}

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
set antenna_new [new_antennas $reports/func_antennas.rpt]
note "antennas: [llength $base_antennas] nets in the base, [llength $antenna_new] new after routing $antenna_new"
# The router inside repair_antennas rips up nets of the base as the
# incremental router does, and sends the repaired nets around the crowded
# region. Base wires are therefore held across the repair and put back, the
# nets that got a diode are routed again from their pins' box, and the held
# wires of the non-default-rule nets stay as they are.
proc diode_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match *diode* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc antenna_repair {round} {
  global block ruled touched
  set diodes [diode_names]
  hold_wires $ruled
  repair_antennas
  set repaired {}
  set added 0
  foreach inst [$block getInsts] {
    if {![string match *diode* [[$inst getMaster] getName]] || [dict exists $diodes [$inst getName]]} {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $repaired} {
        lappend repaired $net
      }
    }
  }
  foreach net $repaired {
    if {$net in $ruled} {
      stop "antenna repair touched the non-default-rule net [$net getName]"
    }
    if {[$net getGlobalWire] ne "NULL"} {
      odb::dbWire_destroy [$net getGlobalWire]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ni $touched} {
      lappend touched $net
    }
  }
  set restored [restore_wires $ruled]
  note "antenna round $round: $added diodes on [llength $repaired] nets, wires of [llength $restored] other nets put back [lrange $restored 0 4]"
  set wireless 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr wireless
    }
  }
  note "antenna round $round: $wireless nets without wires"
}

while {[llength $antenna_new] && $round < 3} {
  incr round
  antenna_repair $round
  set violations [route_clean "antenna round $round"]
  write_db $results/5_2_antenna_$round.odb
  set antenna_new [new_antennas $reports/func_antennas.rpt]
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
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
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
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "cells against the base: $added added ([llength $patch_cells] of the patch), $removed removed, $moved moved, $resized resized, of [dict size $before]"
note "written $results/5_2_route.odb"
close $report
