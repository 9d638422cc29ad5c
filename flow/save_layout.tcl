# LAYOUT PICTURE
# Cells, macros and pins of a database, without supply straps, for the README and the run records.
read_db $::env(LAYOUT_ODB)

# The picture comes out empty unless the session prints something between reading and drawing.
puts "[llength [[ord::get_db_block] getInsts]] instances"

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
exit
