# ============================================================================
# path_image.tcl   picture of the worst path of one corner over the layout
# ============================================================================
#
# PATH_ODB=<odb> PATH_SPEF=<spef> PATH_SDC=<sdc> PATH_CORNER=<corner>
# PATH_CHECK=setup|hold PATH_PNG=<png> openroad -gui -exit path_image.tcl
# (QT_QPA_PLATFORM=offscreen without a display). The worst path's data nets
# are drawn in one colour, its cells in another, over the cells and macros;
# the clock paths and other wiring are hidden. The path itself is printed
# first, as the timer reports it, so that the picture names what it shows.

set project [file normalize [file join [file dirname [info script]] ..]]
set kit     $project/build/flow/kit
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner  $::env(PATH_CORNER)
set check   $::env(PATH_CHECK)

if {$check ni {setup hold}} {
  puts "PATH FAIL: check is setup or hold, not $check"
  exit 1
}
set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  puts "PATH FAIL: SRAM views missing under $kit"
  exit 1
}

# One corner per session, as sign-off times each corner on its own
foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
  read_liberty $lib
}
read_db $::env(PATH_ODB)
set ::clock_tree_built 1
set ::env(LOURE_CONSTRAINTS) $project/constraints
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)

set min_max [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "PATH FAIL: no $check path at $corner"
  exit 1
}
set path [lindex $paths 0]

set nets {}
set insts {}
foreach point [get_property $path points] {
  if {$point eq "NULL"} {
    continue
  }
  set pin [get_property $point pin]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} {
    set net ""
  }
  # The launch and capture clock paths are left out.
  if {$net ne ""} {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
      set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    }
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
      continue
    }
  }
  if {$net ne "" && [get_full_name $net] ni $nets} {
    lappend nets [get_full_name $net]
  }
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {$inst ni $insts} {
    lappend insts $inst
  }
}
# A path that starts at an input port has no start pin object.
proc path_point_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "an input port"
  }
  return [get_full_name $object]
}
set endpoint [get_property $path endpoint]
set summary [format "PATH %s %s slack %.3f ns, %d nets, %d cells, from %s to %s" $check $corner \
  [get_property $path slack] [llength $nets] [llength $insts] \
  [path_point_name [get_property $path startpoint]] [path_point_name $endpoint]]
# The report comes after the path's points are read, since a new search
# frees the path found above.
report_checks -path_delay $min_max -to $endpoint -fields {fanout cap slew} -digits 3
puts $summary

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $nets {
  select -type Net -name $name -highlight 0
}
foreach name $insts {
  select -type Inst -name $name -highlight 1
}
gui::clear_selections
save_image -area $area -resolution 2.0 $::env(PATH_PNG)
exec convert $::env(PATH_PNG) -resize 900x -colors 128 $::env(PATH_PNG)

# A second picture of the path's cells and 60 um round them, beside the first
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach name $insts {
  set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
  set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
  set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
  set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
  set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
lassign $area dx0 dy0 dx1 dy1
set zoom [list [expr {max($dx0, $x0 - 60)}] [expr {max($dy0, $y0 - 60)}] \
               [expr {min($dx1, $x1 + 60)}] [expr {min($dy1, $y1 + 60)}]]
gui::set_display_controls "Nets/*" visible true
set close [file rootname $::env(PATH_PNG)]_zoom.png
save_image -area $zoom -resolution 0.5 $close
exec convert $close -resize 900x900 -colors 128 $close
puts [format "PATH picture %s, close-up %s of %.0f x %.0f um" $::env(PATH_PNG) $close \
  [expr {[lindex $zoom 2] - [lindex $zoom 0]}] [expr {[lindex $zoom 3] - [lindex $zoom 1]}]]
