# ============================================================================
# flow_1_2.sdc   release 1.2 flow constraints, both revisions' budgets
# ============================================================================

set test_controls_free 1
source [file join $::env(LOURE_CONSTRAINTS) func.sdc]

# One base serves both revisions, and the I/O ECO changes only the cor_*
# nets, so the ADC inputs are closed at the north revision's 6.0 ns.
set_input_delay {*}$smp_outside -max 6.0 $adc_inputs
