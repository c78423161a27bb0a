# ============================================================================
# pin_place.tcl   port sides, bus order and the clock entry
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$value / double($dbu)}]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 921 "No macro matches $pattern."
}

# ----------------------------------------------------------------------------
# Edges from the macro rows
# ----------------------------------------------------------------------------

set north_row [macro_box {^u_averager[./]u_mem0[./]u_macro$}]
set south_row [macro_box {^u_template[./]u_mem0[./]u_macro$}]
set t1        [macro_box {^u_template[./]u_mem1[./]u_macro$}]
set t2        [macro_box {^u_template[./]u_mem2[./]u_macro$}]

set clearance 10.0
set band_low  [expr {[microns [$south_row yMax]] + $clearance}]
set band_high [expr {[microns [$north_row yMin]] - $clearance}]
set gap_west  [expr {[microns [$t1 xMax]] + $clearance}]
set gap_east  [expr {[microns [$t2 xMin]] - $clearance}]
set die_top   [microns [$die yMax]]

# ----------------------------------------------------------------------------
# West: ADC samples
# ----------------------------------------------------------------------------

set_io_pin_constraint -region left:$band_low-$band_high -group -order \
  -pin_names [concat adc_frame [bus adc_data 48]]

# ----------------------------------------------------------------------------
# East: corrected samples
# ----------------------------------------------------------------------------

set_io_pin_constraint -region right:$band_low-$die_top -group -order \
  -pin_names [concat cor_valid [bus cor_data 56]]

# ----------------------------------------------------------------------------
# South: clocks, resets, pulser, control port and test
# ----------------------------------------------------------------------------

# smp_clk enters at the middle of the south edge, the point nearest the core
# centre, where the trunk of the tree starts.
set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
place_pin -pin_name smp_clk -layer met2 -location [list $middle [microns [$die yMin]]] \
  -pin_size {0.28 2.0} -force_to_die_boundary

# The gap is too short for the buses as ordered groups on both sides of
# smp_clk, so the south pins are left to the placer within it.
set_io_pin_constraint -region bottom:$gap_west-$gap_east -pin_names [concat \
  ctl_clk smp_rst_n ctl_rst_n pulse_mark ctl_req ctl_we ctl_ack test_mode scan_en \
  [bus ctl_addr 16] [bus ctl_wdata 32] [bus ctl_rdata 32] [bus scan_in 8] [bus scan_out 8]]
