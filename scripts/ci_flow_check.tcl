# ============================================================================
# ci_flow_check.tcl   constraints, macros and supplies after global placement
# ============================================================================
#
# CHECK_ODB=<placed odb> CHECK_MODE=<flow|func|shift> openroad -exit -no_init ci_flow_check.tcl
# CHECK_SDC=<file> reads another SDC in place of the mode's own.

set odb_file $::env(CHECK_ODB)
set mode     $::env(CHECK_MODE)
set project  [file normalize [file join [file dirname [info script]] ..]]
set kit      $project/build/flow/kit
set cells    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project/constraints/$mode.sdc"}]
set misses   0

proc verdict {name ok detail} {
  global misses
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

define_corners slow fast
set srams [glob $kit/sky130_sram_*.lib]
foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $srams] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $srams] {
  read_liberty -corner fast $lib
}
read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# A warning while the SDC is read means that a name matched nothing, and
# check_setup must find every endpoint constrained.
set ::env(LOURE_CONSTRAINTS) $project/constraints
set ::env(SIGNOFF_MODE) $mode

utl::teeStringBegin
read_sdc $sdc
set read_log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $read_log]
verdict "$mode: names match" [expr {[llength $warnings] == 0}] \
  [expr {[llength $warnings] ? [lindex $warnings 0] : "[file tail $sdc] read without warnings"}]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock
set setup_log [utl::teeStringEnd]

set findings {}
foreach line [split $setup_log \n] {
  if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
    lappend findings [list $line {}]
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> object] && [llength $findings]} {
    lset findings end 1 [concat [lindex $findings end 1] [list $object]]
  }
}

# Spare flops are unclocked on purpose. A finding is set apart only when it
# lists as many objects as its count and every one is a spare_* pin, so that
# a shortened list can hide no design pin.
set faults {}
set spare_pins 0
foreach finding $findings {
  lassign $finding header objects
  set design [lsearch -inline -not -glob $objects spare_*]
  if {[llength $objects] && $design eq "" &&
      [regexp {There (?:is|are) (\d+) } $header -> count] && $count == [llength $objects]} {
    puts "      $mode: spare_* only, $header"
    incr spare_pins $count
  } elseif {$design ne ""} {
    lappend faults "[string trimright $header .], first $design"
  } else {
    lappend faults $header
  }
}
set clean "no unconstrained endpoint, unclocked register or loop"
if {$spare_pins} {
  append clean " outside the spares ($spare_pins spare pins)"
}
verdict "$mode: check_setup" [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [lindex $faults 0] : $clean}]

if {$mode ne "flow"} {
  puts "ci_flow_check: $misses misses"
  exit [expr {$misses ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    lappend faults "$name off the manufacturing grid"
  }
  set symmetric [expr {[$inst getOrient] in {R0} ||
                       ([$inst getOrient] eq "MX" && [[$inst getMaster] getSymmetryX]) ||
                       ([$inst getOrient] eq "MY" && [[$inst getMaster] getSymmetryY]) ||
                       ([$inst getOrient] eq "R180" && [[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY])}]
  if {!$symmetric} {
    lappend faults "$name in [$inst getOrient], which its symmetry does not allow"
  }
  foreach other $macros {
    if {$other ne $inst &&
        [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin] &&
        [[$other getBBox] yMin] < [$box yMax] && [[$other getBBox] yMax] > [$box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict "macros legal" [expr {[llength $macros] == 9 && [llength $faults] == 0}] \
  [expr {[llength $faults] ? [lindex $faults 0] : "[llength $macros] macros fixed, inside the core, apart"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells added by the placer join the supplies only when the design's own
# connection rules are applied again. A pin that no rule reaches stays open.
global_connect

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins connected" [expr {[llength $open_supplies] == 0}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open, first [lindex $open_supplies 0]" : "every cell and macro"}]

# Global placement leaves cells off the rows and their rails. A legalized copy
# in this session, which is not saved, shows whether every cell reaches the grid.
source $project/flow/placement_padding.tcl
set illegal [catch {detailed_placement -max_displacement {700 500}} message]
verdict "cells legalize" [expr {!$illegal}] [expr {$illegal ? $message : "detailed placement succeeds"}]

foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net} message]
  set grid_log [utl::teeStringEnd]
  set floating [regexp -all -line {(unconnected|floating|not connected)} $grid_log]
  verdict "$net grid" [expr {!$failed && $floating == 0}] \
    [expr {$failed ? $message : ($floating ? "unconnected nodes reported" : "every instance reaches the grid")}]
}

puts "ci_flow_check: $misses misses"
exit [expr {$misses ? 1 : 0}]
