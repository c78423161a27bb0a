# ============================================================================
# func.sdc   functional mode constraints
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set smp_period 12.121
set ctl_period 50.0

create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The flow reads this file with test_controls_free set, so that shift paths
# through scan_en and the reset bypass are repaired for hold as well.
if {![info exists test_controls_free]} {
  # Functional operation holds scan shift and the test bypasses off.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source [file join $constraints_dir environment.tcl]
source /opt/signoff/sdc.tcl

set smp_outside [at_mean_arrival smp_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# ----------------------------------------------------------------------------
# smp_clk: ADC samples, west edge
# ----------------------------------------------------------------------------

set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay {*}$smp_outside -max 4.8 $adc_inputs
set_input_delay {*}$smp_outside -min 0.0 $adc_inputs

# ----------------------------------------------------------------------------
# smp_clk: corrected samples, east edge
# ----------------------------------------------------------------------------

set cor_outputs [get_ports {cor_data[*] cor_valid}]
set_output_delay {*}$smp_outside -max 4.8 $cor_outputs
set_output_delay {*}$smp_outside -min 0.0 $cor_outputs

# ----------------------------------------------------------------------------
# smp_clk: pulser marker, reset and test inputs, south edge
# ----------------------------------------------------------------------------

set smp_budget [expr {0.45 * $smp_period}]

set smp_inputs [get_ports {pulse_mark smp_rst_n test_mode scan_en
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$smp_outside -max $smp_budget $smp_inputs
set_input_delay {*}$smp_outside -min 0.0         $smp_inputs

set smp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$smp_outside -max $smp_budget $smp_outputs
set_output_delay {*}$smp_outside -min 0.0         $smp_outputs

# ----------------------------------------------------------------------------
# ctl_clk: control port, reset and scan chain 7, south edge
# ----------------------------------------------------------------------------

set ctl_budget [expr {0.45 * $ctl_period}]

set ctl_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*] ctl_rst_n scan_in[7]}]
set_input_delay {*}$ctl_outside -max $ctl_budget $ctl_inputs
set_input_delay {*}$ctl_outside -min 0.0         $ctl_inputs

set ctl_outputs [get_ports {ctl_ack ctl_rdata[*] scan_out[7]}]
set_output_delay {*}$ctl_outside -max $ctl_budget $ctl_outputs
set_output_delay {*}$ctl_outside -min 0.0         $ctl_outputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Reset assertion is asynchronous and release is taken through a two-stage
# synchronizer, so recovery and removal at the synchronizer are not real. The
# bound counts from the port's input delay and gives the reset one period of
# its own clock to reach every register, and removal is not checked.
set_max_delay [expr {$smp_budget + $smp_period}] -ignore_clock_latency -from [get_ports smp_rst_n]
set_max_delay [expr {$ctl_budget + $ctl_period}] -ignore_clock_latency -from [get_ports ctl_rst_n]

# Shift mode checks removal at the reset synchronizers, so the flow, which
# reads this file with test_controls_free set, keeps that check and repairs it.
if {![info exists test_controls_free]} {
  set_false_path -hold -from [get_ports {smp_rst_n ctl_rst_n}]
}

# ----------------------------------------------------------------------------
# Crossings between smp_clk and ctl_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Request and acknowledge pass two-stage
# synchronizers, and address, data and write enable are held stable while the
# request is up, so they are sampled at least one sample period after they
# settle. One sample period bounds every crossing path, and hold is not checked.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks smp_clk]
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks ctl_clk]
