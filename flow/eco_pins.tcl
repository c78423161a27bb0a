# ============================================================================
# eco_pins.tcl   corrected-sample pins to the north-east corner
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Pins and their order
# ----------------------------------------------------------------------------

# The order runs anticlockwise round the die, as the pin placer orders a group,
# and so carries on from the base order up the east edge. cor_valid is the
# east end and cor_data[55] the west end.
set pin_names [list cor_valid]
for {set bit 0} {$bit < 56} {incr bit} {
  lappend pin_names "cor_data\[$bit\]"
}
foreach name $pin_names {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 931 "Port $name is not in the design."
  }
}

# ----------------------------------------------------------------------------
# Free north-east corner
# ----------------------------------------------------------------------------

# Every macro and hard keep-out that reaches the top of the macro row closes
# the corner on its west side. A macro stepped down below the row, and its
# own strip and halo, leave the edge above them free.
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}

set corner_west [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] >= $row_top} {
    set corner_west [expr {max($corner_west, [[$inst getBBox] xMax])}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] yMax] >= $row_top} {
    set corner_west [expr {max($corner_west, [[$blockage getBBox] xMax])}]
  }
}
set corner_east [$core xMax]

# ----------------------------------------------------------------------------
# Tracks and pitch
# ----------------------------------------------------------------------------

set layer_name [eco_setting ECO_PIN_LAYER met2]
set pitch      [eco_setting ECO_PIN_PITCH 2.76]
set pin_width  0.28
set pin_depth  2.0

set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
  utl::error FLW 932 "Layer $layer_name is not in the technology."
}
set tracks [$block findTrackGrid $layer]
if {$tracks eq "NULL"} {
  utl::error FLW 933 "Layer $layer_name has no track grid."
}

# Pins are laid from the east end of the corner, on the last track whose pin
# shape stays inside the core, and every pitch is counted from that track.
set half_width [expr {round($pin_width * $dbu / 2.0)}]
set pitch_dbu  [expr {round($pitch * $dbu)}]
set east_track {}
foreach x [$tracks getGridX] {
  if {$x - $half_width >= $corner_west && $x + $half_width <= $corner_east} {
    set east_track $x
  }
}
if {$east_track eq ""} {
  utl::error FLW 934 "No $layer_name track lies in the north-east corner."
}

set west_pin [expr {$east_track - ([llength $pin_names] - 1) * $pitch_dbu}]
if {$west_pin - $half_width < $corner_west} {
  utl::error FLW 935 [format "%d pins at %.2f um need %.1f um, and the north-east corner is %.1f um." \
    [llength $pin_names] $pitch [expr {(($east_track - $west_pin) + 2 * $half_width) / double($dbu)}] \
    [expr {($corner_east - $corner_west) / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Move the pins
# ----------------------------------------------------------------------------

# The pin centre is given half a depth inside the die edge, where the pin
# placer would put it, so that it does not report every pin as moved.
set edge [expr {([$die yMax] - round($pin_depth * $dbu / 2.0)) / double($dbu)}]
set x    $east_track
foreach name $pin_names {
  place_pin -pin_name $name -layer $layer_name -location [list [expr {$x / double($dbu)}] $edge] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set x [expr {$x - $pitch_dbu}]
}

utl::info FLW 936 [format "Moved %d pins to the north edge on %s, x %.2f to %.2f um at %.2f um,\
  in a corner from x %.2f to %.2f um." [llength $pin_names] $layer_name \
  [expr {$west_pin / double($dbu)}] [expr {$east_track / double($dbu)}] $pitch \
  [expr {$corner_west / double($dbu)}] [expr {$corner_east / double($dbu)}]]
