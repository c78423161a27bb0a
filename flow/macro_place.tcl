# ============================================================================
# macro_place.tcl   SRAM rows, routing strips and channel keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Plan rules
# ----------------------------------------------------------------------------

set channel      60.0
set north_strip  25.0
set south_strip  40.0
set free_corner 160.0
set halo          5.0

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

set averager {}
set template {}
set history  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_averager[./]u_mem([0-3])[./]u_macro$} $name -> index]} {
    dict set averager $index $inst
  } elseif {[regexp {^u_template[./]u_mem([0-3])[./]u_macro$} $name -> index]} {
    dict set template $index $inst
  } elseif {[regexp {^u_estimator[./]u_history[./]u_macro$} $name]} {
    lappend history $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
}
if {[dict size $averager] != 4 || [dict size $template] != 4 || [llength $history] != 1} {
  utl::error FLW 902 "Expected 4 averager, 4 template and 1 history SRAM,\
    found [dict size $averager], [dict size $template] and [llength $history]."
}

set row_master [[dict get $averager 0] getMaster]
set row_width  [expr {[$row_master getWidth]  / double($dbu)}]
set row_height [expr {[$row_master getHeight] / double($dbu)}]
set history_master [[lindex $history 0] getMaster]
set history_height [expr {[$history_master getHeight] / double($dbu)}]

# Macro top edges sit 0.8 um above a multiple of 6.9 um, which routes clean.
# Offsets of 2.5 and 3.6 um are known to overflow at the macro pins.
proc top_on_grid {top direction {edge_pitch 6.9} {edge_offset 0.8}} {
  set steps [expr {($top - $edge_offset) / $edge_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {$steps * $edge_pitch + $edge_offset}]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc keep_out {x0 y0 x1 y1 {soft 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------------
# Averager row, north edge, MX
# ----------------------------------------------------------------------------

# The mirrored row turns the port 1 read data south to the logic. The row
# starts at the west core edge and leaves the north-east corner free.
set north_top [top_on_grid [expr {$core_y1 - $north_strip}] down]
set north_y   [expr {$north_top - $row_height}]
set row_pitch [expr {$row_width + $channel}]

# Where the core is too narrow for four macros and the corner, A3 steps down
# by one channel. The north edge above it then joins the free corner, and A3
# keeps its own strip under the corner.
set a3_east [expr {$core_x0 + 3 * $row_pitch + $row_width}]
if {$core_x1 - $a3_east >= $free_corner} {
  set a3_top  $north_top
  set on_edge 4
} else {
  set a3_top  [top_on_grid [expr {$north_top - $channel}] down]
  set on_edge 3
}

for {set index 0} {$index < 3} {incr index} {
  place_fixed [dict get $averager $index] [expr {$core_x0 + $index * $row_pitch}] $north_y MX
}
place_fixed [dict get $averager 3] [expr {$core_x0 + 3 * $row_pitch}] [expr {$a3_top - $row_height}] MX

set north_east [expr {$core_x0 + ($on_edge - 1) * $row_pitch + $row_width}]
set corner     [expr {$core_x1 - $north_east}]
if {$corner < $free_corner} {
  utl::error FLW 903 [format "The north-east corner is %.1f um wide, under %.0f um." $corner $free_corner]
}

# ----------------------------------------------------------------------------
# Template row, south edge, R0
# ----------------------------------------------------------------------------

# T0 and T3 are flush with the west and east core edges. The gap between T1
# and T2 carries the south pins, the control port and the clock entry.
set south_top [top_on_grid [expr {$core_y0 + $south_strip + $row_height}] up]
set south_y   [expr {$south_top - $row_height}]
set t1_east   [expr {$core_x0 + $row_pitch + $row_width}]
set t2_west   [expr {$core_x1 - $row_pitch - $row_width}]

place_fixed [dict get $template 0] $core_x0 $south_y R0
place_fixed [dict get $template 1] [expr {$core_x0 + $row_pitch}] $south_y R0
place_fixed [dict get $template 2] $t2_west $south_y R0
place_fixed [dict get $template 3] [expr {$core_x1 - $row_width}] $south_y R0

if {$t2_west - $t1_east < $channel} {
  utl::error FLW 904 [format "The gap between T1 and T2 is %.1f um, under %.0f um." \
    [expr {$t2_west - $t1_east}] $channel]
}

# ----------------------------------------------------------------------------
# History SRAM, logic band
# ----------------------------------------------------------------------------

# H sits east of the core centre, where the estimator is placed, with its
# port 0 face to the west. The band's middle stays free for the clock trunk.
set band_y0   $south_top
set band_y1   $north_y
set history_x [expr {($core_x0 + $core_x1) / 2.0 + $channel}]
set history_top [top_on_grid [expr {($band_y0 + $band_y1 + $history_height) / 2.0}] down]

place_fixed [lindex $history 0] $history_x [expr {$history_top - $history_height}] R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Routing strips between the rows and the core edge carry the far-face nets.
# They keep their rows under soft keep-outs, so that the ties and the repair
# buffers of those nets are legalized beside the macro and not a macro height
# away.
keep_out $core_x0 $north_top $north_east $core_y1 1
if {$on_edge == 3} {
  keep_out [expr {$a3_east - $row_width}] $a3_top $a3_east [expr {$a3_top + $north_strip}] 1
}
keep_out $core_x0 $core_y0 $t1_east $south_y 1
keep_out $t2_west $core_y0 $core_x1 $south_y 1

# A narrow ring around every macro keeps cells off its pins and rings.
foreach inst [concat [dict values $averager] [dict values $template] $history] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  keep_out [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
           [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]
}

# Rows stop at the keep-outs, so that no tap cell lands inside one.
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] ||
        [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set pieces [list w [$box xMin] [expr {int(floor([$area xMin] / double($pitch))) * $pitch}] \
                     e [expr {int(ceil([$area xMax] / double($pitch))) * $pitch}] [$box xMax]]
    set y [$box yMin]
    odb::dbRow_destroy $row
    foreach {side first last} $pieces {
      if {$last - $first >= 20 * $dbu} {
        odb::dbRow_create $block ${name}_$side $site $first $y $orient HORIZONTAL \
          [expr {($last - $first) / $pitch}] $pitch
      }
    }
  }
}

# The placer fills the channels between macros with logic, and global routing
# then overflows at their mouths. Soft keep-outs leave them to buffers only.
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {$core_x0 + $index * $row_pitch + $row_width}]
  set y1 [expr {$index == 2 ? $a3_top : $north_top}]
  keep_out $x0 $north_y [expr {$x0 + $channel}] $y1 1
}
keep_out [expr {$core_x0 + $row_width}] $south_y [expr {$core_x0 + $row_pitch}] $south_top 1
keep_out [expr {$t2_west + $row_width}] $south_y [expr {$t2_west + $row_pitch}] $south_top 1

utl::info FLW 905 [format "Macros placed: %d averager macros on the north edge, north-east corner\
  %.1f um, T1 to T2 gap %.1f um, strips %.1f um north and %.1f um south." $on_edge $corner \
  [expr {$t2_west - $t1_east}] [expr {$core_y1 - $north_top}] [expr {$south_y - $core_y0}]]
