# ============================================================================
# shift.sdc   scan shift mode constraints
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name smp_clk -period $shift_period [get_ports smp_clk]
create_clock -name ctl_clk -period $shift_period [get_ports ctl_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift selects the scan inputs of every flop and lets the reset ports drive
# the flops directly.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

source [file join $constraints_dir environment.tcl]
source /opt/signoff/sdc.tcl

set smp_outside [at_mean_arrival smp_clk]
set ctl_outside [at_mean_arrival ctl_clk]

set shift_budget [expr {0.45 * $shift_period}]

# ----------------------------------------------------------------------------
# smp_clk: chains 0 to 6 and the ports of the sample domain
# ----------------------------------------------------------------------------

set smp_inputs [get_ports {adc_data[*] adc_frame pulse_mark smp_rst_n test_mode scan_en
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$smp_outside -max $shift_budget $smp_inputs
set_input_delay {*}$smp_outside -min 0.0           $smp_inputs

set smp_outputs [get_ports {cor_data[*] cor_valid
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$smp_outside -max $shift_budget $smp_outputs
set_output_delay {*}$smp_outside -min 0.0           $smp_outputs

# ----------------------------------------------------------------------------
# ctl_clk: chain 7 and the control port
# ----------------------------------------------------------------------------

set ctl_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*] ctl_rst_n scan_in[7]}]
set_input_delay {*}$ctl_outside -max $shift_budget $ctl_inputs
set_input_delay {*}$ctl_outside -min 0.0           $ctl_inputs

set ctl_outputs [get_ports {ctl_ack ctl_rdata[*] scan_out[7]}]
set_output_delay {*}$ctl_outside -max $shift_budget $ctl_outputs
set_output_delay {*}$ctl_outside -min 0.0           $ctl_outputs

# ----------------------------------------------------------------------------
# Crossings between smp_clk and ctl_clk
# ----------------------------------------------------------------------------

# No chain crosses between the clocks, so the only paths between them are the
# functional crossings, which carry no shift data. The tester clocks are not
# aligned, so these paths keep a bound of one shift period and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks smp_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks ctl_clk]
