# ============================================================================
# pre_global_route.tcl   routing capacity and tie-cell spacing
# ============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Met1 carries the rails and most pin access and met2 the pin escapes, so the
# lower layers keep more spare capacity for the detailed router. A flow
# variant may set its own (LOURE_GRT_MET1 to LOURE_GRT_MET4).
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.10 met4 0.10} {
  set variable LOURE_GRT_[string toupper $layer]
  if {[info exists ::env($variable)]} {
    set adjustment $::env($variable)
  }
  set_global_routing_layer_adjustment $layer $adjustment
}
