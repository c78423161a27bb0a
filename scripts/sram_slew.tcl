# ============================================================================
# sram_slew.tcl   worst slew at the SRAM inputs, one corner
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set corner  $::env(SRAM_SLEW_CORNER)
set limit   [expr {[info exists ::env(SRAM_SLEW_LIMIT)] ? $::env(SRAM_SLEW_LIMIT) : 0.5}]
set sdc     [expr {[info exists ::env(SRAM_SLEW_SDC)] ? $::env(SRAM_SLEW_SDC) : "$project/constraints/func.sdc"}]
set kit     $project/build/flow/kit
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set macro_count 9

proc fail {text} {
  puts "SRAM SLEW FAIL $::corner: $text"
  exit 1
}

if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  fail "not a corner of the design"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' is not a positive number"
}

# ----------------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------------

set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  fail "SRAM views missing under $kit"
}
foreach name {SRAM_SLEW_ODB SRAM_SLEW_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name not set or not found"
  }
}
if {![file exists $sdc]} {
  fail "constraints $sdc not found"
}

foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
  read_liberty $lib
}
read_db $::env(SRAM_SLEW_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::env(LOURE_CONSTRAINTS) $project/constraints
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SLEW_SPEF)

# ----------------------------------------------------------------------------
# SRAM input pins
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros in the database, $macro_count expected"
}

set pins {}
foreach name $macros {
  set inst [get_cells $name]
  if {[get_property $inst liberty_cell] eq ""} {
    fail "$name has no Liberty view"
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {clk0 clk1}} {
      continue
    }
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  fail "no SRAM input pins found"
}

# Nets that the SPEF leaves out would be timed without wires.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
    lappend unannotated $driver
  }
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set slews {}
set unread {}
foreach pin $pins {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    lappend unread "$name (unconnected)"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set tied 0
  foreach driver $drivers {
    if {[string match sky130_fd_sc_hd__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} {
    lappend unread "$name (no slew)"
    continue
  }

  # A tie cell has no timing arc, so a tied pin needs neither a slew nor wires.
  if {!$tied} {
    if {$slew <= 0} {
      lappend unread "$name (no slew)"
      continue
    }
    if {[llength $drivers] && [get_full_name [lindex $drivers 0]] in $unannotated} {
      lappend unread "$name (net [get_full_name $net] not in the SPEF)"
      continue
    }
  }
  lappend slews [list $name $slew $tied]
}

set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
  lassign $entry name slew tied
  set mark [expr {$tied ? "  tied" : ""}]
  if {$slew > $limit} {
    set mark "  over"
    incr over
  }
  puts [format "  %-46s %6.3f%s" $name $slew $mark]
}
foreach text $unread {
  puts "  $text"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set worst_name "none"
set worst 0.0
if {[llength $slews]} {
  lassign [lindex $slews 0] worst_name worst
}
puts [format "SRAM SLEW %s pins %d over_limit %d worst %.3f at %s" $corner [llength $pins] $over $worst $worst_name]

if {[llength $unread]} {
  fail "[llength $unread] pins could not be judged, first [lindex $unread 0]"
}
if {$over} {
  fail [format "%d of %d pins over %.3g ns" $over [llength $pins] $limit]
}
puts "SRAM SLEW PASS $corner"
