# ============================================================================
# check_views.tcl   hand-off views against the routed block
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set check   $::env(VIEWS_CHECK)
set views   $::env(VIEWS_DIR)
set kit     $project/build/flow/kit
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# A model value may differ from flat timing by at most 5 ps. Both come from
# the same timer on the same database and parasitics, and on the trial
# database every arc agreed to within 0.5 ps at every corner, so the margin
# covers only rounding to five decimals and the order in which the timer
# merges paths, while a stale or damaged view misses it.
set tolerance_ns 0.005

set misses 0
set checked 0

proc verdict {ok line} {
  global misses
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $line"
  if {!$ok} {
    incr misses
  }
}

proc finish {what} {
  global misses checked
  set ok [expr {$misses == 0 && $checked > 0}]
  puts "VIEWS [expr {$ok ? "PASS" : "FAIL"}] $what: $checked compared, $misses misses"
  exit [expr {$ok ? 0 : 1}]
}

proc within {model flat} {
  return [expr {abs($model - $flat) <= $::tolerance_ns}]
}

proc edge_of {box die} {
  if {[lindex $box 0] == [$die xMin]} { return west }
  if {[lindex $box 2] == [$die xMax]} { return east }
  if {[lindex $box 1] == [$die yMin]} { return south }
  if {[lindex $box 3] == [$die yMax]} { return north }
  return none
}

# ============================================================================
# LEF and pin order against the database
# ============================================================================

if {$check eq "lef"} {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  # Pins of the abstract, with their shapes in database units
  set lef_pins {}
  set size {}
  set pin ""
  set layer ""
  set lef [open $views/loure_tical.lef]
  foreach line [split [read $lef] \n] {
    set line [string trim $line]
    if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      dict set lef_pins $pin {}
    } elseif {$pin ne "" && [regexp {^LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend lef_pins $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    } elseif {$pin ne "" && $line eq "END $pin"} {
      set pin ""
    } elseif {$line eq "OBS"} {
      break
    }
  }
  close $lef

  set ok [expr {$size eq [list [$die dx] [$die dy]]}]
  verdict $ok "lef size [expr {$size eq "" ? "missing" : [format "%.3f x %.3f um" {*}[lmap v $size {expr {$v / double($dbu)}}]]}], die [format "%.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]"
  incr checked

  # Pin order file, edge and index of each pin
  set listed {}
  set source [open $views/loure_tical_pins.txt]
  foreach line [split [read $source] \n] {
    if {[regexp {^(\w+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> edge index name layer]} {
      dict set listed $name [list $edge $index $layer]
    }
  }
  close $source

  # Edge and order of every signal pin from the database
  set db_edges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    set box [lindex $boxes 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set edge [edge_of $corners $die]
    set along [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    dict lappend db_edges $edge [list $along [$bterm getName]]
  }
  set db_order {}
  dict for {edge entries} $db_edges {
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
      dict set db_order [lindex $entry 1] [list $edge [incr index]]
    }
  }

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr checked
    if {![dict exists $lef_pins $name]} {
      verdict 0 "lef pin $name missing from the abstract"
      continue
    }
    set lef_shapes [dict get $lef_pins $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
      verdict [expr {[lsort $lef_shapes] eq [lsort $shapes]}] \
        "lef pin $name [llength $lef_shapes] supply shapes, database [llength $shapes]"
      continue
    }
    set shape [lindex $shapes 0]
    set lef_shape [lindex $lef_shapes 0]
    set edge [edge_of [lrange $shape 1 4] $die]
    set lef_edge [expr {[llength $lef_shape] == 5 ? [edge_of [lrange $lef_shape 1 4] $die] : "none"}]
    set order [dict get $db_order $name]
    set ok [expr {[llength $lef_shapes] == 1 && $lef_shape eq $shape && $lef_edge eq $edge && $edge ne "none"}]
    verdict $ok [format "lef pin %-16s %-5s %-5s at %s, database %-5s %-5s at %s" $name $lef_edge \
      [lindex $lef_shape 0] [lmap v [lrange $lef_shape 1 4] {format %.3f [expr {$v / double($dbu)}]}] \
      $edge [lindex $shape 0] [lmap v [lrange $shape 1 4] {format %.3f [expr {$v / double($dbu)}]}]]
    set ok [expr {[dict exists $listed $name] && [lrange [dict get $listed $name] 0 1] eq $order &&
                  [lindex [dict get $listed $name] 2] eq [lindex $shape 0]}]
    verdict $ok [format "pin order %-16s %s, database %s" $name \
      [expr {[dict exists $listed $name] ? [dict get $listed $name] : "not listed"}] $order]
  }
  foreach name [dict keys $lef_pins] {
    if {[$block findBTerm $name] eq "NULL"} {
      verdict 0 "lef pin $name is not a port of the block"
    }
  }
  finish lef
}

# ============================================================================
# Liberty against flat timing at one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)

# Arcs of the model: pin, related pin, timing type, table, index, values
set arcs {}
set pin ""
set related ""
set type ""
set table ""
set index {}
set library [open $views/loure_tical_$corner.lib]
foreach line [split [read $library] \n] {
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {^timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    set index {}
  } elseif {$table ne "" && [regexp {^index_1\("([^"]+)"\)} $line -> values]} {
    set index [split [string map {" " ""} $values] ,]
  } elseif {$table ne "" && [regexp {^values\("([^"]+)"\)} $line -> values]} {
    lappend arcs [list $pin $related $type $table $index [split [string map {" " ""} $values] ,]]
    set table ""
  }
}
close $library
if {[llength $arcs] == 0} {
  puts "VIEWS FAIL liberty $corner: no arcs in $views/loure_tical_$corner.lib"
  exit 1
}

# Load point of each output, the one nearest the constraints' 20 fF
set loads {}
foreach arc $arcs {
  lassign $arc pin related type table index values
  if {$type eq "rising_edge" && ![dict exists $loads $pin]} {
    set best 0
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {abs([lindex $index $point] - 0.020) < abs([lindex $index $best] - 0.020)} {
        set best $point
      }
    }
    dict set loads $pin $best
  }
}

# ----------------------------------------------------------------------------
# Flat block at the corner
# ----------------------------------------------------------------------------

set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  puts "VIEWS FAIL liberty $corner: SRAM views missing under $kit"
  exit 1
}
foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
if {![file exists $::env(VIEWS_SPEF)]} {
  puts "VIEWS FAIL liberty $corner: $::env(VIEWS_SPEF) not found"
  exit 1
}
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
set ::env(LOURE_CONSTRAINTS) $project/constraints
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Loads go in ahead of the parasitics, which are read again to see them.
foreach arc $arcs {
  lassign $arc pin related type table index values
  if {$type eq "rising_edge"} {
    set_load [lindex $index [dict get $loads $pin]] [get_ports $pin]
  }
}
read_spef $::env(VIEWS_SPEF)

# The model holds no uncertainty, no outside delay and no derate, since the
# chip applies its own to every arc, so the flat timing it is compared with
# holds none either. A Liberty arc cannot hold the bound that an exception
# from a port sets (the resets), so the model gives the plain check against
# the clock there, and the flat timing drops those exceptions too.
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
foreach arc $arcs {
  lassign $arc pin related type
  if {$type in {setup_rising hold_rising}} {
    set port [get_ports $pin]
    unset_input_delay $port
    set_input_delay 0 -clock [get_clocks $related] $port
    unset_path_exceptions -from $port
  }
}

proc edge_arrival {end} {
  return [get_property [lindex [get_property $end points] end] arrival]
}

# The search gives one path for each path group, so the worst is picked from
# them: the least slack, or the latest or earliest arrival.
proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}[lrange $args 0 end-1] -group_path_count 1 -endpoint_path_count 1] {
    switch -- [lindex $args end] {
      slack    { set value [get_property $end slack] }
      latest   { set value [expr {-[edge_arrival $end]}] }
      earliest { set value [edge_arrival $end] }
    }
    if {$worst eq "" || $value < $best} {
      set worst $end
      set best $value
    }
  }
  return $worst
}

# Clock arrival at every register clock pin of a clock, SRAMs included
proc clock_arrivals {clock direction} {
  sta::worst_slack_cmd max
  set edge [$clock time $direction]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $direction max]
    set late ""
    while {[$paths has_next]} {
      set time [expr {([[$paths next] arrival] - $edge) * 1e9}]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
    $paths finish
    set paths [$vertex path_iterator $direction min]
    set early ""
    while {[$paths has_next]} {
      set time [expr {([[$paths next] arrival] - $edge) * 1e9}]
      if {$early eq "" || $time < $early} {
        set early $time
      }
    }
    $paths finish
    if {$late ne ""} {
      lappend times [list $early $late]
    }
  }
  return $times
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

foreach arc $arcs {
  lassign $arc pin related type table index values
  set edge [expr {$table in {cell_rise rise_transition rise_constraint} ? "rise" : "fall"}]
  set flat ""
  set model [lindex $values 0]
  switch -- $type {
    setup_rising {
      set end [worst_path -${edge}_from [get_ports $pin] -path_delay max slack]
      if {$end ne ""} {
        set period [get_property [get_clocks $related] period]
        set flat [expr {$period - [get_property $end slack]}]
      }
    }
    hold_rising {
      set end [worst_path -${edge}_from [get_ports $pin] -path_delay min slack]
      if {$end ne ""} {
        set flat [expr {-[get_property $end slack]}]
      }
    }
    rising_edge {
      set point [dict get $loads $pin]
      set model [lindex $values $point]
      if {[string match *_transition $table]} {
        set flat [get_property [get_ports $pin] slew_max_$edge]
        if {$flat == 0} {
          set flat ""
        }
        incr checked
        verdict [expr {$flat ne "" && [within $model $flat]}] [format "liberty %s %-16s %-19s %-15s model %9.4f ns, flat %s ns" \
          $corner $pin $type $table $model [expr {$flat eq "" ? "none" : [format %9.4f $flat]}]]
        continue
      }
      set end [worst_path -${edge}_to [get_ports $pin] -path_delay max latest]
      if {$end ne ""} {
        set flat [edge_arrival $end]
      }
      set early [worst_path -${edge}_to [get_ports $pin] -path_delay min earliest]
      if {$early ne ""} {
        puts [format "NOTE  liberty %s %-16s earliest %-4s arrival %9.4f ns, %.4f ns before the arc" \
          $corner $pin $edge [edge_arrival $early] [expr {$model - [edge_arrival $early]}]]
      }
    }
    max_clock_tree_path -
    min_clock_tree_path {
      set clock ""
      foreach candidate [all_clocks] {
        if {$pin in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
          set clock $candidate
        }
      }
      set times [expr {$clock eq "" ? {} : [clock_arrivals $clock $edge]}]
      if {[llength $times]} {
        set flat [expr {$type eq "max_clock_tree_path" ?
          [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]] :
          [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]}]
      }
    }
    default {
      verdict 0 "liberty $corner $pin $type: arc of a kind this check does not compare"
      continue
    }
  }
  incr checked
  if {$flat eq ""} {
    verdict 0 [format "liberty %s %-16s %-19s %-15s model %9.4f ns, no flat path" $corner $pin $type $table $model]
    continue
  }
  verdict [within $model $flat] [format "liberty %s %-16s %-19s %-15s model %9.4f ns, flat %9.4f ns, %+.4f" \
    $corner $pin $type $table $model $flat [expr {$model - $flat}]]
}

# Every port with a timed path has an arc in the model.
set modelled [lsort -unique [lmap arc $arcs {lindex $arc 0}]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $modelled} {
    continue
  }
  set direction [get_property $port direction]
  set end [expr {$direction eq "input" ? [worst_path -from $port -path_delay max slack] : [worst_path -to $port -path_delay max slack]}]
  if {$end ne "" && [get_property $end slack] < 1e6} {
    incr checked
    verdict 0 "liberty $corner $name has timed paths and no arc in the model"
  }
}
finish "liberty $corner"
