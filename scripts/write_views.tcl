# ============================================================================
# write_views.tcl   hand-off views of one revision, one step a session
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set step    $::env(VIEWS_STEP)
set out     $::env(VIEWS_OUT)
set kit     $project/build/flow/kit
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session, so that no view mixes the delays of two corners.
if {$step ne "abstract"} {
  set corner $::env(VIEWS_CORNER)
  set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
  if {[llength $srams] != 2} {
    utl::error FLW 961 "SRAM views missing under $kit."
  }
  foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
    read_liberty $lib
  }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The constraints find the mean clock arrival only with the parasitics in
# place, and their loads are seen only once the parasitics are read again.
if {$step ne "abstract"} {
  if {![file exists $::env(VIEWS_SPEF)]} {
    utl::error FLW 962 "Parasitics $::env(VIEWS_SPEF) not found."
  }
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  set ::env(LOURE_CONSTRAINTS) $project/constraints
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# VIEWS_SDC is a copy of the constraints without set_driving_cell, so that
# no arc carries the delay of a driver that the chip replaces with its own.
if {$step eq "liberty"} {
  set model $out/loure_tical_$corner.lib
  write_timing_model -library_name $::env(VIEWS_LIBRARY) $model
  set library [open $model]
  set lines [split [read $library] \n]
  close $library

  # The model's output tables count the port net's wire inside the block into
  # the load that the chip sees, which left the delay of a long port net
  # 0.6 ns short. Each output table is therefore timed again on the flat
  # block, at each load point of the table, without derates, as the model is.
  set points {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
      dict set points $pin {}
    } elseif {[dict exists $points $pin] && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
      if {[dict get $points $pin] ne {} && [dict get $points $pin] ne $index} {
        utl::error FLW 968 "Output $pin has tables on different load points."
      }
      dict set points $pin $index
    }
  }

  unset_timing_derate
  set tables {}
  set count [llength [lindex [dict values $points] 0]]
  for {set point 0} {$point < $count} {incr point} {
    dict for {pin index} $points {
      set_load [lindex $index $point] [get_ports $pin]
    }
    read_spef $::env(VIEWS_SPEF)
    dict for {pin index} $points {
      set port [get_ports $pin]
      foreach edge {rise fall} {
        set latest ""
        foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        }
        if {$latest eq ""} {
          utl::error FLW 969 "No timed path to $pin."
        }
        dict lappend tables $pin,cell_$edge [format %.5f $latest]
        dict lappend tables $pin,${edge}_transition [format %.5f [get_property $port slew_max_$edge]]
      }
    }
  }

  set text {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$table ne "" && [dict exists $tables $pin,$table] && [regexp {^(\s*)values\(} $line -> indent]} {
      set line "${indent}values(\"[join [dict get $tables $pin,$table] ,]\");"
      set table ""
    }
    lappend text $line
  }
  set text [join $text \n]

  # The SRAMs have only a typical view, which the model says of itself.
  set note "Output tables are flat timing of the routed block at each load. Arcs through the SRAMs rest on their typical-only view and are estimates at $corner."
  if {[regsub {comment\s*: "";} $text "comment : \"$note\";" text] != 1} {
    utl::error FLW 967 "No comment line in $model."
  }
  set library [open $model w]
  puts -nonewline $library $text
  close $library
  exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {$step eq "sdc"} {
  write_sdc -no_timestamp $out/loure_tical_$::env(VIEWS_MODE).sdc
  exit
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/loure_tical.lef

# The abstract obstructs every layer that holds a shape. Signals stay on met1
# to met4, so met5 carries only the supply straps, which are the block's
# supply pins, and its obstruction is dropped to let the chip grid cross the
# block on met5. Met5 fill keeps the obstruction.
set met5 [[ord::get_db_tech] findLayer met5]
set foreign 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $met5} {
    incr foreign
  }
}
set lef [open $out/loure_tical.lef]
set text [read $lef]
close $lef
if {$foreign == 0} {
  set hits [regsub {\n    LAYER met5 ;\n     RECT [^\n]*;} $text "" text]
  if {$hits != 1} {
    utl::error FLW 963 "No met5 obstruction found in the abstract."
  }
  set lef [open $out/loure_tical.lef w]
  puts -nonewline $lef $text
  close $lef
} else {
  utl::warn FLW 964 "$foreign met5 fill shapes, so met5 stays obstructed."
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $out/loure_tical.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Edges run west to east (north, south) or south to north (west, east), and
# each pin is listed by its centre along the edge.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    utl::error FLW 965 "[$bterm getName] has [llength $boxes] pin shapes."
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    utl::error FLW 966 "[$bterm getName] lies on no edge."
  }
  lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

set order [open $out/loure_tical_pins.txt w]
puts $order "# loure_tical pin order, $::env(VIEWS_REVISION) revision"
puts $order "# north and south from west to east, west and east from south to north"
puts $order [format "# %-5s  %5s  %-16s  %-5s  %10s  %10s" edge order pin layer "x um" "y um"]
foreach edge {west north east south} {
  set index 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $order [format "%-7s  %5d  %-16s  %-5s  %10.3f  %10.3f" $edge [incr index] $name $layer \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $order
