source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl
set ::clock_tree_built 1
load_database $level_dir/4_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Without -allow_congestion the stage stops on any overflow that the rerouting rounds leave.
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file normalize $level_dir/reports/route_congestion.rpt]

# repair on global route parasitics
estimate_parasitics -global_routing
# The ports' budgets count from the register nearest the clock's mean arrival, which the constraints pick
# when they are read (constraints/rqb_top.sdc). Read at loading, with no wire parasitics, they took a lane
# register that top-13's extracted route clocks 54 ps after the mean arrival at the slow corner and 46 ps
# after it at the fast one; sign-off, reading them on extracted parasitics, took a port entry register
# within 17 ps of the mean. This stage saw the quadrant inputs fail setup by up to 113 ps, its setup repair,
# working on them, removed 834 of the tree stage's 5,388 hold buffers, and sign-off found 2,156 hold misses on
# those inputs. The levels that flow.mk names read their constraints again here, on the global route's
# parasitics.
if {$::env(ROUTE_CONSTRAINTS_ON_GRT) eq "1"} {
  load_constraints
  puts "route: constraints read again on the global route's parasitics"
}
puts "route: global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Slew and capacitance keep a margin: extracted after detailed routing, 222 pins of the bank exceeded the
# 320 ps slew limit that they had met on global route parasitics.
# The test mode net is freed from case analysis here too, as at placement: left under it, one of its
# routed segments drove 19 clock gate and bank inputs at 0.787 ns of slew at sign-off (run top-11).
if {[info exists ::env(TEST_MODE_PORT)]} {
  unset_case_analysis [get_ports $::env(TEST_MODE_PORT)]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[info exists ::env(TEST_MODE_PORT)]} {
  set_case_analysis [expr {$::sdc_mode eq "func" ? 0 : 1}] [get_ports $::env(TEST_MODE_PORT)]
}
global_route -start_incremental
# Repeaters on wires that cross a macro are put over it, beyond the legaliser's default reach.
detailed_placement -max_displacement {1000 300}
global_route -end_incremental -congestion_report_file [file normalize $level_dir/reports/route_congestion_design.rpt]

estimate_parasitics -global_routing
# The levels that flow.mk names keep every buffer through this setup repair, the tree stage's hold buffers
# among them: in run top-14a, with the constraints read again above, it still removed 477 of them, and it
# ended on a quadrant port entry with 6.3 ps of slack, short of its 10 ps margin.
set setup_options {}
if {$::env(ROUTE_SETUP_KEEP_BUFFERS) eq "1"} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$setup_options
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# At the top, hold repair on global-route parasitics met 4,945 endpoints (-48,945 ps in all), and after 230
# rounds -32,881 ps were left with no round in the last two minutes (run top-9); it is left out there. In run
# top-14a it found 7,115 endpoints (-88.9 ps) and did not reach its tenth round in eight minutes: each hold
# cell that it puts in has its nets routed again by the global router before the next, and the router's
# pass over the whole grid is what takes the time.
if {$::env(ROUTE_HOLD_REPAIR) eq "1"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file normalize $level_dir/reports/route_congestion_timing.rpt]
check_placement -verbose

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so this only confirms none.
check_antennas -report_file [file normalize $level_dir/reports/route_antennas.rpt]

estimate_parasitics -global_routing
report_stage global_route
write_guides $level_dir/route.guide
write_db $level_dir/5_1_grt.odb

# detailed route
detailed_route -output_drc [file normalize $level_dir/reports/route_drc.rpt] -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set drc_count 0
if {[file exists $level_dir/reports/route_drc.rpt]} {
  set report [open $level_dir/reports/route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $drc_count router violations"
check_antennas
write_db $level_dir/5_route.odb
