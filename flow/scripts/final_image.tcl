# picture of the finished level, cells and routing, from an offscreen GUI session
source flow/scripts/load.tcl
set ::clock_tree_built 1
load_database $level_dir/6_final.odb
set box [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
set width [expr {min(2000, int(8 * [lindex $area 2]))}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width $width [file normalize $level_dir/reports/final.png]
