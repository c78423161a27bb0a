# ============================================================================
# patch_image.tcl   zoomed picture of the functional ECO's cells
# ============================================================================
#
# IMAGE_ODB=<odb> IMAGE_CELLS=<list> IMAGE_PNG=<png> openroad -gui -exit patch_image.tcl
# (QT_QPA_PLATFORM=offscreen without a display)

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

set source [open $::env(IMAGE_CELLS)]
set names [split [string trim [read $source]] \n]
close $source

# The picture is centred on the patch cells' median, 320 um across, since a
# few of them sit far from the rest.
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lappend xs [lindex [$inst getLocation] 0]
  lappend ys [lindex [$inst getLocation] 1]
  gui::highlight_inst $name 0
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set x [lindex $xs [expr {[llength $xs] / 2}]]
set y [lindex $ys [expr {[llength $ys] / 2}]]
set half [expr {160 * [$block getDbUnitsPerMicron]}]
set area [list [ord::dbu_to_microns [expr {$x - $half}]] [ord::dbu_to_microns [expr {$y - $half}]] \
               [ord::dbu_to_microns [expr {$x + $half}]] [ord::dbu_to_microns [expr {$y + $half}]]]

# Cells only, the patch highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# IMAGE_WIRES=1 shows the routing of the signal and clock nets as well
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
save_image -area $area -resolution 0.25 $::env(IMAGE_PNG)
exec convert $::env(IMAGE_PNG) -resize 900x -colors 128 $::env(IMAGE_PNG)
