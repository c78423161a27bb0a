# ============================================================================
# layout_image.tcl   routed layout picture of a database
# ============================================================================
#
# IMAGE_ODB=<odb> IMAGE_PNG=<png> openroad -gui -exit layout_image.tcl
# (QT_QPA_PLATFORM=offscreen without a display)

read_db $::env(IMAGE_ODB)

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Signal and clock wiring over the cells and macros, without the grid and fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 2.0 $::env(IMAGE_PNG)

# A smaller copy for the run records
exec convert $::env(IMAGE_PNG) -resize 900x -colors 128 $::env(IMAGE_PNG)
