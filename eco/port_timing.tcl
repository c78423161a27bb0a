# ============================================================================
# port_timing.tcl   ADC and readout port slacks at one corner
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set corner  $::env(PORT_CORNER)
set kit     $project/build/flow/kit
set cells   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

set srams [glob -nocomplain $kit/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $srams] != 2 || ![file exists $::env(PORT_SPEF)]} {
  puts "PORTS FAIL $corner: SRAM views or $::env(PORT_SPEF) missing"
  exit 1
}
foreach lib [concat $cells/sky130_fd_sc_hd__$corner.lib $srams] {
  read_liberty $lib
}
read_db $::env(PORT_ODB)

# The budgets count from the mean clock arrival, which the constraints find
# only with the parasitics in place, and a load that they set is seen only
# once the parasitics are read again.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

proc slacks {direction ports delay} {
  set ends [find_timing_paths $direction $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set where ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [get_property $end endpoint]]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    puts "PORTS FAIL: no $delay path $direction [llength $ports] ports"
    exit 1
  }
  return [format "WNS %+.3f ns TNS %.3f ns over %d paths, worst at %s" $worst $total [llength $ends] $where]
}

set adc [get_ports {adc_data[*] adc_frame}]
set cor [get_ports {cor_data[*] cor_valid}]
puts "PORTS $corner adc setup [slacks -from $adc max]"
puts "PORTS $corner adc hold  [slacks -from $adc min]"
puts "PORTS $corner cor setup [slacks -to $cor max]"
puts "PORTS $corner cor hold  [slacks -to $cor min]"
