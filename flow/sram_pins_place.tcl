# ============================================================================
# sram_pins_place.tcl   read capture registers and ties at the SRAM pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Every fixed cell (taps so far) blocks its sites. A slot also reserves room
# for the largest size that the resizer may give the cell.
set ::sram_pins_rows {}
set ::sram_pins_used {}
set ::sram_pins_by_y [dict create]
foreach row [$block getRows] {
  lappend ::sram_pins_rows $row
  dict set ::sram_pins_used [$row getName] {}
  dict lappend ::sram_pins_by_y [[$row getBBox] yMin] $row
}

# Rows are looked up by their bottom edge, since the fixed cells number tens
# of thousands.
proc row_at {box} {
  if {![dict exists $::sram_pins_by_y [$box yMin]]} {
    return ""
  }
  foreach row [dict get $::sram_pins_by_y [$box yMin]] {
    set area [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]} {
      return $row
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [row_at $box]
  if {$row ne ""} {
    dict lappend ::sram_pins_used [$row getName] [list [$box xMin] [$box xMax]]
  }
}

# Nearest free slot of the given width to a point, in the rows within reach
proc free_slot {x y width {reach 90.0}} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set best  {}
  set cost  1e30
  set want  [expr {round(($x - $width / 2.0) * $dbu)}]
  set size  [expr {round($width * $dbu)}]
  foreach row $::sram_pins_rows {
    set area [$row getBBox]
    set row_y [expr {([$area yMin] + [$area yMax]) / 2.0 / $dbu}]
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set pitch [[$row getSite] getWidth]
    set origin [$area xMin]
    set edges [lsort -integer -index 0 [dict get $::sram_pins_used [$row getName]]]
    set start $origin
    foreach gap [concat $edges [list [list [$area xMax] [$area xMax]]]] {
      lassign $gap used_from used_to
      set last [expr {$used_from - $size}]
      if {$last >= $start} {
        set left [expr {min(max($want, $start), $last)}]
        set left [expr {$origin + int(ceil(($left - $origin) / double($pitch))) * $pitch}]
        if {$left > $last} {
          set left [expr {$left - $pitch}]
        }
        if {$left >= $start} {
          set distance [expr {abs(($left + $size / 2.0) / $dbu - $x) + abs($row_y - $y)}]
          if {$distance < $cost} {
            set cost $distance
            set best [list $row $left]
          }
        }
      }
      set start [expr {max($start, $used_to)}]
    }
  }
  return $best
}

proc place_at_pin {inst x y reserve} {
  set slot [free_slot $x $y $reserve]
  if {$slot eq ""} {
    utl::error FLW 961 "No free site near ([format %.1f $x], [format %.1f $y]) for [$inst getName]."
  }
  lassign $slot row left
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set size  [expr {round($reserve * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set offset [expr {(($size - $width) / 2 / $pitch) * $pitch}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$left + $offset}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend ::sram_pins_used [$row getName] [list $left [expr {$left + $size}]]
  return [expr {abs(($left + $size / 2.0) / $dbu - $x) + abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0 / $dbu - $y)}]
}

# A point just outside the macro face that holds the pin
proc outside_face {macro iterm clearance} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [$macro getBBox]
  set pins [$iterm getBBox]
  set x [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $dbu}]
  set y [expr {([$pins yMin] + [$pins yMax]) / 2.0 / $dbu}]
  set faces [list \
    [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - $clearance}] $y] \
    [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + $clearance}] $y] \
    [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - $clearance}]] \
    [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + $clearance}]]]
  return [lrange [lindex [lsort -real -index 0 $faces] 0] 1 2]
}

# ----------------------------------------------------------------------------
# Capture registers and ties
# ----------------------------------------------------------------------------

# Each dout pin drives exactly one capture register, and each constant SRAM
# input has a tie cell of its own. Both are fixed beside the pin until
# resizing, so that global placement builds the logic around them.
set widest_flop [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4] getWidth] / double($dbu) + 0.92}]
set tie_slot    [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] getWidth] / double($dbu) + 0.92}]
set registers 0
set ties      0
set farthest  0.0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set iterms [lsort -command {apply {{a b} {
    string compare [[$a getMTerm] getName] [[$b getMTerm] getName]
  }}} [$macro getITerms]]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $macro} {
        lappend others $other
      }
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match dout* $pin]} {
      if {[llength $others] != 1 || ![string match *sdfxtp* [[[[lindex $others 0] getInst] getMaster] getName]]} {
        utl::error FLW 962 "[$macro getName]/$pin does not drive exactly one capture register."
      }
      set flop [[lindex $others 0] getInst]
      set distance [place_at_pin $flop {*}[outside_face $macro $iterm [expr {5.0 + 1.36}]] $widest_flop]
      incr registers
    } elseif {[llength $others] == 1 && [string match *conb* [[[[lindex $others 0] getInst] getMaster] getName]]} {
      set tie [[lindex $others 0] getInst]
      set distance [place_at_pin $tie {*}[outside_face $macro $iterm [expr {5.0 + 1.36}]] $tie_slot]
      incr ties
    } else {
      continue
    }
    set farthest [expr {max($farthest, $distance)}]
  }
}
utl::info FLW 963 [format "%d capture registers and %d ties fixed at the SRAM pins, farthest %.1f um from its slot target." \
  $registers $ties $farthest]
