# ============================================================================
# clock_trunk.tcl   smp_clk trunk, upper tree levels and SRAM branches
# ============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock nets route on met3 and met4 only, so the tree builder and the balance
# in post_cts.tcl estimate their wires on met3 across and met4 up and down,
# as global routing will, and not on met3 alone.
set_wire_rc -clock -layers {met3 met4}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set port_cell         sky130_fd_sc_hd__clkbuf_16
set group_cell        sky130_fd_sc_hd__clkbuf_16
set region_cell       sky130_fd_sc_hd__buf_8
set sram_cell         sky130_fd_sc_hd__clkbuf_16
set sram_root_cell    sky130_fd_sc_hd__clkbuf_8
set sram_leaf_cell    sky130_fd_sc_hd__clkbuf_4

set main_groups       4
set main_region       150
set estimator_region  130
set averager_region   25
set region_limit      190
set sram_segment      650.0
set sram_long_root   1000.0
set sram_long_leaf     60.0
set macro_halo         10.0

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set ::row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set ::macro_halo $macro_halo

proc in_row {x y} {
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point outside every macro and its halo
proc clear_point {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $::macro_halo}]
    set y0 [expr {$y0 - $::macro_halo}]
    set x1 [expr {$x1 + $::macro_halo}]
    set y1 [expr {$y1 + $::macro_halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      return [clear_point $x $y]
    }
  }
  return [list $x $y]
}

proc pin_point {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centre_of {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_point $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Halves of equal count across the longer side, depth times over
proc bisect {pins depth} {
  if {$depth == 0 || [llength $pins] < 2} {
    return [list $pins]
  }
  set points {}
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend points [list $x $y $pin]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low {}
  set high {}
  foreach point [lrange $points 0 [expr {$half - 1}]] {
    lappend low [lindex $point 2]
  }
  foreach point [lrange $points $half end] {
    lappend high [lindex $point 2]
  }
  return [concat [bisect $low [expr {$depth - 1}]] [bisect $high [expr {$depth - 1}]]]
}

# Compact regions of about size sinks by k-means, seeded by bisection. The
# tree builder clusters no net under 200 sinks, so a region over the limit is
# halved to keep its leaf buffers driving sinks directly.
proc regions_of {pins size limit} {
  set count [expr {max(1, int(round([llength $pins] / double($size))))}]
  set centres {}
  foreach seed [bisect $pins [expr {int(ceil(log($count) / log(2)))}]] {
    lappend centres [centre_of $seed]
  }
  set centres [lrange $centres 0 [expr {$count - 1}]]
  set points {}
  foreach pin $pins {
    lappend points [concat [pin_point $pin] [list $pin]]
  }
  for {set iteration 0} {$iteration < 25} {incr iteration} {
    set members {}
    foreach point $points {
      lassign $point x y pin
      set best 0
      set best_distance 1e18
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      dict lappend members $best $pin
    }
    set moved {}
    for {set index 0} {$index < [llength $centres]} {incr index} {
      if {[dict exists $members $index]} {
        lappend moved [centre_of [dict get $members $index]]
      } else {
        lappend moved [lindex $centres $index]
      }
    }
    set centres $moved
  }
  set regions {}
  dict for {index region} $members {
    if {[llength $region] > $limit} {
      set regions [concat $regions [bisect $region 1]]
    } else {
      lappend regions $region
    }
  }
  return $regions
}

# A point 10 um outside the macro face nearest the pin, on a row
proc outside_pin {pin} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set box   [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  lassign [pin_point $pin] x y
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set faces [list [list [expr {$x - $x0}] [expr {$x0 - 10.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 10.0}] $y] \
                  [list [expr {$y - $y0}] $x [expr {$y0 - 10.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 10.0}]]]
  foreach face [lsort -real -index 0 $faces] {
    lassign $face distance face_x face_y
    set face_x [expr {min(max($face_x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 2.0)}]
    set face_y [expr {min(max($face_y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 2.0)}]
    set outside [expr {$face_x < $x0 - 1.0 || $face_x > $x1 + 1.0 || $face_y < $y0 - 1.0 || $face_y > $y1 + 1.0}]
    if {$outside && [in_row $face_x $face_y]} {
      return [list $face_x $face_y]
    }
  }
  return [list $x $y]
}

# A point the given length along the path that runs across first
proc along_path {x0 y0 x1 y1 length} {
  set across [expr {abs($x1 - $x0)}]
  if {$length <= $across} {
    return [list [expr {$x1 > $x0 ? $x0 + $length : $x0 - $length}] $y0]
  }
  set rest [expr {$length - $across}]
  return [list $x1 [expr {$y1 > $y0 ? $y0 + $rest : $y0 - $rest}]]
}

# A buffer that takes the pins from the net. Its output net is named after it
# with a suffix, because a SPEF reader takes a node of a net that shares an
# instance name for a pin of that instance. The net is typed as a clock, which
# the parasitics estimate and global routing read.
proc add_buffer {cell net pins x y name} {
  set block [ord::get_db_block]
  lassign [clear_point $x $y] x y
  set created [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inst [$block findInst [get_full_name $created]]
  $inst rename $name
  set output [[$inst findITerm X] getNet]
  $output rename ${name}_net
  $output setSigType CLOCK
  return $inst
}

# Groups, then regions inside each group, below a net. A group buffer stands at
# the origin, and the region roots of the group stand at its hub, or at the
# origin without hubs. Returns the region roots.
proc add_levels {net sinks origin prefix groups size hubs} {
  set regions [regions_of $sinks $size $::region_limit]
  set leaders {}
  foreach region $regions {
    lassign [centre_of $region] centre_x centre_y
    set leader ""
    set leader_distance 1e18
    foreach pin $region {
      lassign [pin_point $pin] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $leader_distance} {
        set leader_distance $distance
        set leader $pin
      }
    }
    lappend leaders $leader
  }
  set depth [expr {int(ceil(log($groups) / log(2)))}]
  lassign $origin origin_x origin_y
  set roots {}
  set group_index 0
  foreach half [bisect $leaders $depth] {
    set group_name ${prefix}_group_$group_index
    set members {}
    set group_sinks {}
    foreach region $regions leader $leaders {
      if {[lsearch -exact $half $leader] >= 0} {
        lappend members $region
        set group_sinks [concat $group_sinks $region]
      }
    }
    add_buffer $::group_cell $net $group_sinks [expr {$origin_x + 4.0 * $group_index}] $origin_y $group_name
    if {$hubs} {
      lassign [clear_point {*}[centre_of $group_sinks]] hub_x hub_y
      set ::hubs($group_name) [list $hub_x $hub_y]
    } else {
      set hub_x $origin_x
      set hub_y [expr {$origin_y + 5.44}]
    }
    set region_index 0
    foreach region $members {
      lappend roots [add_buffer $::region_cell ${group_name}_net $region \
        [expr {$hub_x + 4.0 * $region_index}] [expr {$hub_y + 2.72 * ($region_index % 3)}] \
        ${prefix}_${group_index}_$region_index]
      incr region_index
    }
    incr group_index
  }
  return $roots
}

set ::group_cell   $group_cell
set ::region_cell  $region_cell
set ::region_limit $region_limit
array unset ::hubs

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set port [$block findBTerm smp_clk]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# The port buffer sits at the pin and drives about 1,000 um of met3 and met4
# to the core centre, where the clock gates and the group buffers stand.
set port_y [expr {$core_y0 + 5.0}]
set created [insert_buffer -buffer_cell $port_cell -net [[$port getNet] getName] \
  -location [list $pin_x $port_y] -buffer_name smp_clk_port -net_name smp_clk_trunk]
set port_buffer [$block findInst [get_full_name $created]]
$port_buffer rename smp_clk_port
set trunk [[$port_buffer findITerm X] getNet]
$trunk rename smp_clk_trunk
$trunk setSigType CLOCK

foreach point [list [list $pin_x $port_y] [list $pin_x $centre_y] [list [expr {$pin_x - 40.0}] $centre_y] \
                    [list [expr {$pin_x + 20.0}] $centre_y]] {
  if {[clear_point {*}$point] ne $point} {
    utl::error FLW 941 "Clock trunk point $point falls on a macro."
  }
}

# ----------------------------------------------------------------------------
# Trunk loads
# ----------------------------------------------------------------------------

set gates {}
set srams {}
set registers {}
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}

# ----------------------------------------------------------------------------
# Clock gates at the trunk end
# ----------------------------------------------------------------------------

set offset 0.0
foreach gate $gates {
  $gate setLocation [expr {int(($pin_x - 20.0 - $offset) * $dbu)}] [expr {int($centre_y * $dbu)}]
  set offset [expr {$offset + 15.0}]
}

# ----------------------------------------------------------------------------
# Main tree
# ----------------------------------------------------------------------------

# Four group buffers at the trunk end drive a wire each to the centre of their
# quarter of the registers, where the region roots of the quarter stand.
set roots [add_levels smp_clk_trunk $registers [list [expr {$pin_x + 20.0}] $centre_y] smp_clk_main \
  $main_groups $main_region 1]
set main_roots [llength $roots]

# ----------------------------------------------------------------------------
# Gated trees
# ----------------------------------------------------------------------------

# The gate drives two group buffers beside it, which keeps the load on its
# weak output small, and the region roots stand at the gate.
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set size [expr {[string match u_estimator* [$gate getName]] ? $estimator_region : $averager_region}]
  lassign [$gate getLocation] gate_x gate_y
  set prefix [string map {/ _} [$gate getName]]
  set roots [concat $roots [add_levels [$gated getName] $sinks \
    [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu) + 5.44}]] $prefix 2 $size 0]]
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# Each SRAM clock pin hangs from the nearest hub through a chain of its own,
# with a buffer at least every 650 um and a leaf buffer outside the macro
# face. A pin on the west core edge has its leaf on the nearest row, up to
# 400 um away, so the leaf is then a clkbuf_16.
set sram_index 0
foreach pin $srams {
  lassign [pin_point $pin] sram_x sram_y
  set nearest ""
  set nearest_distance 1e18
  foreach group [lsort [array names ::hubs]] {
    lassign $::hubs($group) hub_x hub_y
    set distance [expr {abs($hub_x - $sram_x) + abs($hub_y - $sram_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $group
    }
  }
  lassign $::hubs($nearest) hub_x hub_y
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [$block findNet ${nearest}_net]

  set name smp_clk_sram_$sram_index
  lassign [outside_pin $pin] leaf_x leaf_y
  set leaf_wire [expr {abs($sram_x - $leaf_x) + abs($sram_y - $leaf_y)}]
  add_buffer [expr {$leaf_wire > $sram_long_leaf ? $sram_cell : $sram_leaf_cell}] ${nearest}_net $pin $leaf_x $leaf_y ${name}_leaf

  set length [expr {abs($leaf_x - $hub_x) + abs($leaf_y - $hub_y)}]
  set segments [expr {max(2, int(ceil($length / $sram_segment)))}]
  set load [get_pins ${name}_leaf/A]
  for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
    lassign [along_path $hub_x $hub_y $leaf_x $leaf_y [expr {$length * $step / $segments}]] x y
    add_buffer $sram_cell ${nearest}_net $load $x $y ${name}_$step
    set load [get_pins ${name}_$step/A]
  }
  add_buffer [expr {$length > $sram_long_root ? $sram_cell : $sram_root_cell}] ${nearest}_net $load \
    [expr {$hub_x + 6.0}] [expr {$hub_y - 5.44}] ${name}_root
  incr sram_index
}

# ----------------------------------------------------------------------------
# Legalize and hold the roots
# ----------------------------------------------------------------------------

# The tree builder moves the driver of each net it builds to the root of that
# net's tree, which would drag the region roots off the hubs and the gates off
# the trunk end. They stay FIRM until post_cts.tcl releases them.
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [concat $roots $gates] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Only the region nets and the control clock get trees. A region net must not
# be driven by one of the tree builder's buffers (CTS-0105), so the region
# roots are buf_8. The upper levels get their wire rule in post_cts.tcl.
set tree_nets [list [[[$block findBTerm ctl_clk] getNet] getName]]
foreach root $roots {
  lappend tree_nets [[[$root findITerm X] getNet] getName]
}
utl::info FLW 942 [format "smp_clk trunk to (%.1f, %.1f): %d main regions, %d gated regions, %d SRAM branches." \
  $pin_x $centre_y $main_roots [expr {[llength $roots] - $main_roots}] $sram_index]

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 80 -apply_ndr none \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list sky130_fd_sc_hd__clkbuf_16]
