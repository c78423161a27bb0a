# ============================================================================
# flow.sdc   flow constraints with test controls left free
# ============================================================================

# The flow copies this file into its results folder, so the constraints folder
# is taken from the environment that the flow configuration sets.
set test_controls_free 1
source [file join $::env(LOURE_CONSTRAINTS) func.sdc]
