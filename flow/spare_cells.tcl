# ============================================================================
# spare_cells.tcl   spare-cell islands from the placed flop density
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Every island holds the whole mix, so the reach of each type is the distance
# to the nearest island. The cover radius leaves 40 um of the 150 um bound
# for the 20 um flop bins, the spread of an island and legalization.
set bin_size     20.0
set cover_radius 110.0
set hot_radius   100.0

# Island centres keep 60 um from the SRAMs. In run 30, islands nearer than
# that took the routing that the capture registers' dout nets need at the
# SRAM pin edges, and global routing overflowed there (11 cells with islands
# on the capture rows, 17 to 22 with island centres 30 um away, none with
# the islands within 40 um of an SRAM removed).
set macro_clearance 60.0

set mix {
  sdfrtp_1 2
  nand2_1  2
  nor2_1   1
  inv_1    2
  nand3_1  1
  a21oi_1  1
  o21ai_0  1
  xor2_1   1
  mux2_2   1
}

# Where late changes are likeliest: the control port's register file, read
# multiplexer and swap count, the estimator's sequencer, the shadow and swap
# registers of the capture unit, and the capture registers at the SRAM dout
# pins
set hot_patterns {
  u_ctl/*
  u_estimator/u_sequencer/*
  u_capture/*shadow*
  u_capture/*swap*
  u_averager/u_mem*
  u_template/u_mem*
  u_estimator/u_history/*
}

# ----------------------------------------------------------------------------
# Flop density
# ----------------------------------------------------------------------------

proc flop_bins {block dbu bin_size patterns} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
      continue
    }
    if {[llength $patterns]} {
      set hot 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set hot 1
          break
        }
      }
      if {!$hot} {
        continue
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict incr bins "[expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]"
  }
  return $bins
}

# Island site for a flop bin: its centre, pushed out of any macro's
# clearance by the shortest way, or nothing where that lands in another one
proc island_site {macros bin_size clearance key} {
  lassign $key bx by
  set x [expr {($bx + 0.5) * $bin_size}]
  set y [expr {($by + 0.5) * $bin_size}]
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $clearance}]
    set y0 [expr {$y0 - $clearance}]
    set x1 [expr {$x1 + $clearance}]
    set y1 [expr {$y1 + $clearance}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance + 0.01 && $x < $x1 + $clearance - 0.01 &&
        $y > $y0 - $clearance + 0.01 && $y < $y1 + $clearance - 0.01} {
      return {}
    }
  }
  return [list $x $y]
}

# Greedy cover: the site that reaches the most uncovered flops becomes the
# next island, until none is left. Islands already placed cover first.
proc cover {bins radius bin_size islands sites} {
  set uncovered [dict create]
  dict for {key count} $bins {
    lassign $key bx by
    set x [expr {($bx + 0.5) * $bin_size}]
    set y [expr {($by + 0.5) * $bin_size}]
    set reached 0
    foreach island $islands {
      lassign $island ix iy
      if {abs($ix - $x) + abs($iy - $y) <= $radius} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      dict set uncovered $key $count
    }
  }

  set reach [dict create]
  dict for {site position} $sites {
    lassign $position sx sy
    set near {}
    foreach key [dict keys $uncovered] {
      lassign $key bx by
      if {abs($sx - ($bx + 0.5) * $bin_size) + abs($sy - ($by + 0.5) * $bin_size) <= $radius} {
        lappend near $key
      }
    }
    if {[llength $near]} {
      dict set reach $site $near
    }
  }

  set added {}
  while {[dict size $uncovered]} {
    set best ""
    set best_count 0
    dict for {site near} $reach {
      set count 0
      foreach key $near {
        if {[dict exists $uncovered $key]} {
          incr count [dict get $uncovered $key]
        }
      }
      if {$count > $best_count} {
        set best $site
        set best_count $count
      }
    }
    if {$best eq ""} {
      utl::error FLW 975 "[dict size $uncovered] flop bins lie beyond $radius um of every island site."
    }
    foreach key [dict get $reach $best] {
      dict unset uncovered $key
    }
    dict unset reach $best
    lappend added [dict get $sites $best]
  }
  return $added
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set all_bins [flop_bins $block $dbu $bin_size {}]
set sites [dict create]
foreach key [dict keys $all_bins] {
  set site [island_site $macros $bin_size $macro_clearance $key]
  if {[llength $site]} {
    dict set sites $key $site
  }
}
set islands [cover $all_bins $cover_radius $bin_size {} $sites]
set plain [llength $islands]
lappend islands {*}[cover [flop_bins $block $dbu $bin_size $hot_patterns] $hot_radius $bin_size $islands $sites]
utl::info FLW 970 "Spare islands: $plain from the flop density, [expr {[llength $islands] - $plain}] more\
  in the likely-change regions."

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Each island sits on two rows around its centre. Inputs are tied low through
# the island's own tie cell and the flops' resets held high. The flops' clock
# pins are tied low too, so that they add no sink to the tree. Gates and nets
# are kept from the resizer, while the flops stay free, because a dont_touch
# flop stops the tree builder.
set tie_master  [$db findMaster sky130_fd_sc_hd__conb_1]
set row_height  2.72
set site_width  0.46
set core        [$block getCoreArea]
set core_x      [expr {[$core xMin] / double($dbu)}]
set core_y      [expr {[$core yMin] / double($dbu)}]
set island_index 0
set spare_count  0

foreach island $islands {
  lassign $island cx cy
  set prefix spare_$island_index
  set low  [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]

  set cells [list [list tie $tie_master]]
  foreach {type count} $mix {
    set master [$db findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} {
      utl::error FLW 971 "No master sky130_fd_sc_hd__$type for the spare mix."
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list ${type}_$copy $master]
    }
  }

  set total_width 0.0
  foreach cell $cells {
    set total_width [expr {$total_width + [[lindex $cell 1] getWidth] / double($dbu)}]
  }
  set row_width [expr {$total_width / 2.0}]
  set row [expr {int(($cy - $core_y) / $row_height)}]
  set x_start [expr {$core_x + round(($cx - $row_width / 2.0 - $core_x) / $site_width) * $site_width}]
  set x $x_start

  foreach cell $cells {
    lassign $cell suffix master
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    if {$x - $x_start >= $row_width} {
      set x $x_start
      incr row
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth] / double($dbu)}]

    if {$suffix eq "tie"} {
      [$inst findITerm HI] connect $high
      [$inst findITerm LO] connect $low
      incr spare_count
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    incr spare_count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr island_index
}

# Supplies go first, because global_connect skips dont_touch instances.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *sdfrtp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set design_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    incr design_count
  }
}
utl::info FLW 972 [format "Spare cells: %d in %d islands, %.2f%% of %d design cells." \
  $spare_count $island_index [expr {100.0 * $spare_count / $design_count}] $design_count]
