source flow/scripts/load.tcl
load_database $level_dir/3_1_global_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers, electrical repair and setup repair
estimate_parasitics -placement
# Port buffering and electrical repair skip an input under case analysis, so a level that names its test mode
# port in TEST_MODE_PORT frees it for them: unbuffered, the top's test mode net read 6.6 ns of slew at the
# banks' and clock gates' inputs (run top-10).
if {[info exists ::env(TEST_MODE_PORT)]} {
  unset_case_analysis [get_ports $::env(TEST_MODE_PORT)]
}
buffer_ports
repair_design
if {[info exists ::env(TEST_MODE_PORT)]} {
  set_case_analysis [expr {$::sdc_mode eq "func" ? 0 : 1}] [get_ports $::env(TEST_MODE_PORT)]
}
repair_timing -setup -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $level_dir/3_place.odb

source flow/scripts/report_timing.tcl

# congestion of a global route that is not kept, with few rounds of rerouting
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file [file normalize $level_dir/reports/place_congestion.rpt]
