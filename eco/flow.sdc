# ============================================================================
# flow.sdc   ECO flow constraints with test controls left free
# ============================================================================

set test_controls_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
