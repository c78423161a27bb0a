# ============================================================================
# clock_tree_check.tcl   smp_clk insertion delay and skew at one corner
# ============================================================================
#
# CLOCK_ODB=<odb> CLOCK_CORNER=<corner> openroad -exit -no_init clock_tree_check.tcl
# CLOCK_SPEF=<spef> reads extracted parasitics, CLOCK_FAULT=<tcl> edits the
# design before timing (the check's own fault input).

set project    [file normalize [file join [file dirname [info script]] ..]]
set odb_file   $::env(CLOCK_ODB)
set corner     $::env(CLOCK_CORNER)
set kit        $project/build/flow/kit
set cells      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set insertion_limit 3.5
set skew_limit      0.6

if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
  puts "CLOCK FAIL $corner: not a corner of the design"
  exit 1
}

# ----------------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------------

# One corner is loaded per session, so that no clock arrival mixes corners.
set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2} {
  puts "CLOCK FAIL $corner: SRAM views missing under $kit"
  exit 1
}
foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

set ::clock_tree_built 1
set ::env(LOURE_CONSTRAINTS) $project/constraints
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_FAULT)]} {
  source $::env(CLOCK_FAULT)
}

if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Sinks of smp_clk
# ----------------------------------------------------------------------------

# Every register clock pin of smp_clk, gated ones included, and both clock
# pins of each SRAM. The clock gates pass the clock on and are not sinks.
set sinks {}
foreach pin [all_registers -clock smp_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *dlclkp* $master]} {
    continue
  }
  lappend sinks $pin
}
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk0 clk1} {
    lappend sinks [get_pins [$inst getName]/$name]
    incr sram_pins
  }
}

# The latest arrival of the rising edge at each sink, with the derates of the
# constraints. A slack query makes the timer search first.
sta::worst_slack_cmd max
set latencies {}
set latest_pin ""
set earliest_pin ""
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latency ""
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e9}]
    if {$latency eq "" || $arrival > $latency} {
      set latency $arrival
    }
  }
  $paths finish
  if {$latency eq ""} {
    puts "CLOCK FAIL $corner: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend latencies $latency
  if {$latest_pin eq "" || $latency > $latest} {
    set latest $latency
    set latest_pin [get_full_name $pin]
  }
  if {$earliest_pin eq "" || $latency < $earliest} {
    set earliest $latency
    set earliest_pin [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $latencies] < 1000 || $sram_pins != 18} {
  puts "CLOCK FAIL $corner: [llength $latencies] smp_clk sinks timed and $sram_pins SRAM clock pins, too few to judge"
  exit 1
}

set skew [expr {$latest - $earliest}]
set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
puts [format "CLOCK %s %s sinks %d (SRAM pins %d) insertion %.3f ns (limit %.1f) skew %.3f ns (limit %.1f) parasitics %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $corner [llength $latencies] $sram_pins $latest $insertion_limit $skew $skew_limit $parasitics]
puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
exit [expr {$ok ? 0 : 1}]
