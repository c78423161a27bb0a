# ============================================================================
# spare_gap.tcl   database copy without xor2 spares in one region
# ============================================================================
#
# SPARE_ODB=<odb> FAULT_ODB=<copy> openroad -exit -no_init spare_gap.tcl

set type   xor2_1
set radius 200.0

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------------
# Design flop nearest the core centre
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set flop ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
  if {$flop eq "" || $distance < $nearest} {
    set flop $inst
    set nearest $distance
    set flop_x $x
    set flop_y $y
  }
}
if {$flop eq ""} {
  utl::error FLW 955 "No design flop in [file tail $::env(SPARE_ODB)]."
}

# ----------------------------------------------------------------------------
# Gap
# ----------------------------------------------------------------------------

# Every spare of the type within the radius goes, so the flop's nearest one
# is at least the radius away, over the 150 um bound. The spares and their
# tie nets are dont_touch, which stops the removal until it is cleared.
set removed 0
set kept    0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$type"} {
    continue
  }
  lassign [centre $inst] x y
  if {abs($x - $flop_x) + abs($y - $flop_y) <= $radius} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend nets $net
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      $net setDoNotTouch 1
    }
    incr removed
  } else {
    incr kept
  }
}
if {!$removed || !$kept} {
  utl::error FLW 956 "$removed $type spares within $radius um of [$flop getName] and $kept beyond, no gap made."
}
utl::info FLW 957 "$removed $type spares removed within $radius um of [$flop getName], $kept kept."

write_db $::env(FAULT_ODB)
