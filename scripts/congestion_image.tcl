# ============================================================================
# congestion_image.tcl   global-route congestion map of a placed database
# ============================================================================
#
# IMAGE_ODB=<odb> IMAGE_PNG=<png> openroad -gui -exit congestion_image.tcl
# (QT_QPA_PLATFORM=offscreen without a display)

set project [file normalize [file join [file dirname [info script]] ..]]
read_db $::env(IMAGE_ODB)

# ----------------------------------------------------------------------------
# Global route as in the flow
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met3-met4
source $project/flow/pre_global_route.tcl
global_route -congestion_iterations 100 -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -resolution 2.0 $::env(IMAGE_PNG)

# A smaller copy for the run records
exec convert $::env(IMAGE_PNG) -resize 900x -colors 64 $::env(IMAGE_PNG)
