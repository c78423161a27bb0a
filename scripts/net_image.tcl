# ============================================================================
# net_image.tcl   picture of the routed wires of a few nets over the layout
# ============================================================================
#
# IMAGE_ODB=<odb> IMAGE_PNG=<png> IMAGE_NETS="<net> ..." openroad -gui -exit net_image.tcl
# (QT_QPA_PLATFORM=offscreen without a display). The named nets are
# highlighted, one colour each, over the cells and macros; other wiring is
# hidden.

read_db $::env(IMAGE_ODB)

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set group 0
foreach name $::env(IMAGE_NETS) {
  select -type Net -name $name -highlight $group
  incr group
}
gui::clear_selections
save_image -area $area -resolution 2.0 $::env(IMAGE_PNG)
exec convert $::env(IMAGE_PNG) -resize 900x -colors 128 $::env(IMAGE_PNG)
