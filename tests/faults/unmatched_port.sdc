# Deliberate bad input: the functional constraints with one name that matches
# no port. scripts/ci_flow_check.tcl must fail on it.
source [file join $::env(LOURE_CONSTRAINTS) func.sdc]
set_input_delay -clock smp_clk -max 4.8 [get_ports adc_sample]
