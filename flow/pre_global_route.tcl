# ============================================================================
# pre_global_route.tcl   routing capacity and tie-cell spacing
# ============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Met1 carries the rails and most pin access and met2 the pin escapes, so the
# lower layers keep more spare capacity for the detailed router.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
