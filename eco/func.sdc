# ============================================================================
# func.sdc   functional mode constraints of the ECO revision
# ============================================================================

# Every constraint of the base revision holds, and only the ADC and readout
# budgets are set again. A delay set again on the same clock, edge and
# reference replaces the one before it.
source [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]

set eco_outside [at_mean_arrival smp_clk]

# ----------------------------------------------------------------------------
# smp_clk: ADC samples, west edge
# ----------------------------------------------------------------------------

set_input_delay {*}$eco_outside -max 6.0 [get_ports {adc_data[*] adc_frame}]

# ----------------------------------------------------------------------------
# smp_clk: corrected samples, north edge
# ----------------------------------------------------------------------------

set_output_delay {*}$eco_outside -max 6.3 [get_ports {cor_data[*] cor_valid}]
