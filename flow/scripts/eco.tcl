source flow/scripts/load.tcl
set ::clock_tree_built 1
load_database $level_dir/5_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The test mode input reaches the clock gates unbuffered, since buffer_ports skips inputs under case
# analysis. A buffer at the port lets the repair below split its net.
set port [$block findBTerm scan_mode]
if {$port ne "NULL"} {
  set box [$port getBBox]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [[$port getNet] getName]] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name scan_mode_buffer
}

# extracted parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $level_dir/5_route.spef
}
puts "eco: routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# repair
# Nets that the repair splits lose their extracted parasitics and are timed without wire until routed. In
# the first trial the repair's +12.1 ps of setup read -6.3 ps extracted again, so the setup and slew margins
# are wider than the flow's. A wider hold margin took 142 hold cells that found no room.
set eco_setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 20}]
set eco_hold_margin $::env(HOLD_SLACK_MARGIN)
set eco_slew_margin [expr {$::env(SLEW_MARGIN) + 10}]
repair_design -slew_margin $eco_slew_margin -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 60
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# legal placement
# Only cells within 10 um of a new or resized cell may move. With every other cell locked the hold cells
# found no room at the write registers (DPL-0036), and with none locked the legaliser spread them so far
# that the new global route overflowed.
set reach [ord::microns_to_dbu 10]
set moved_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    lappend moved_boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set near 0
  foreach box $moved_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $moved_boxes] new or resized cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute every signal net
# Rerouting only the nets of changed cells left a port net open in the router's connectivity check, which
# then crashed, and an incremental global route in this session stopped on congestion (GRT-0232). Every
# signal net is routed again from a new global route of the same placement. The power grid keeps its wires.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires of $destroyed nets removed"
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file normalize $level_dir/reports/eco_congestion.rpt]

file delete -force $level_dir/reports/eco_drc.rpt
detailed_route -output_drc [file normalize $level_dir/reports/eco_drc.rpt] -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
set drc_count 0
if {[file exists $level_dir/reports/eco_drc.rpt]} {
  set report [open $level_dir/reports/eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
# Violations left go on to finishing, where sign-off counts them.
puts "eco: $drc_count router violations"
write_db $level_dir/5_2_eco.odb
