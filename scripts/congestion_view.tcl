set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  puts "PICTURE ERROR no GCell grid in $::env(PICTURE_DB)"
  exit 1
}

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 700.0}] $::env(PICTURE_OUT)
puts "PICTURE $::env(PICTURE_OUT)"
exit 0
