source flow/scripts/load.tcl
load_database $level_dir/2_floorplan.odb
set block [ord::get_db_block]

# routing layers seen by the placer's congestion estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

if {[info exists ::env(PORT_CONES)]} {
  source flow/scripts/port_cones.tcl
}

# scan chains by location
source flow/scripts/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $level_dir/3_1_global_place.odb
