# placement and routing demand pictures of the placed level, from an offscreen GUI session
source flow/scripts/load.tcl
load_database $level_dir/3_place.odb
set box [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
set width [expr {min(2000, int(8 * [lindex $area 2]))}]

# placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width [file normalize $level_dir/reports/place.png]

# estimated routing demand of the placed cells
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width $width [file normalize $level_dir/reports/place_rudy.png]
