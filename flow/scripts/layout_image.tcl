# ==============================================================================
# layout_image.tcl  small picture of the placed layout
# ==============================================================================

read_db $::env(INPUT)

set die        [[ord::get_db_block] getDieArea]
set width      [ord::dbu_to_microns [$die dx]]
set height     [ord::dbu_to_microns [$die dy]]
set resolution [expr {max($width, $height) / 800.0}]

# At this size the cells would be noise of a pixel or less, so the placement
# density map stands in for them and keeps the file small.
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 $width $height] -resolution $resolution $::env(OUTPUT)
exit
