# Placement view for the picture

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
# Show the signal routes only when asked for a routed picture
if {![info exists ::env(PICTURE_ROUTES)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Module view" visible true

# Show a router report's markers when one is given
if {[info exists ::env(PICTURE_DRC)]} {
  odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Router $::env(PICTURE_DRC)
  gui::select_marker_category Router
}

# Draw a close-up of one area when asked, else the whole die
# PICTURE_AREA is x0 y0 x1 y1 in um, drawn about 720 pixels high, and the die about 360.
if {[info exists ::env(PICTURE_AREA)]} {
  lassign $::env(PICTURE_AREA) x0 y0 x1 y1
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($y1 - $y0) / 720.0}] $::picture
} else {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 360.0}] $::picture
}
exit
