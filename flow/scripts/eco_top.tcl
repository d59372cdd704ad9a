# Repair of the routed top on extracted parasitics: clock pins at the end of long leaf wires, ties, the test
# mode net, slew, setup and hold, then a new global route of the changed nets and a new detailed route.
#
# This stage (make top-eco) is not on the way to the top's GDS, which takes threshold-voltage swaps only
# (flow/scripts/eco_vt.tcl). Its first form, a new global route of every net (run top-10-eco), left 65
# router violations but setup at -1,622.8 ps. This form (run top-10-eco2) keeps the global routes of the
# nets it does not change, and its global route read -57.4 ps of setup and TNS -487.6 ps; but the detailed
# router still had 20,135 violations after six passes, 14,130 of them in the patch at x 60 to 120 um,
# y 60 to 80 um south of the first two banks, and it was stopped there. runs/closure.rst has both records.
#
# The top's route stage repairs on global-route parasitics and leaves hold alone (flow/scripts/route.tcl).
# Extracted after detailed routing, run top-10 missed setup by 108 ps and hold by 48 ps at the slow and fast
# corners, and 15 register clock pins read over the clock slew limit at the end of leaf wires of 50 to 60 um.
source flow/scripts/load.tcl
set ::clock_tree_built 1
# The input hold margin of the earlier stages stands for the spread that routing adds to the clock
# arrivals (constraints/rqb_top.sdc); on extracted parasitics it is left out.
set ::env(INPUT_HOLD_MARGIN) 0
load_database $level_dir/5_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global router keeps its routes from here on and marks every net that the repair below changes.
global_route -start_incremental

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The test mode input reaches the clock gates and the banks unbuffered, since buffer_ports skips inputs under
# case analysis: in run top-10 its net read 6.6 ns of slew. A buffer at the port lets the repair below split
# its net, as in the bank's repair stage.
set port [$block findBTerm scan_mode]
if {$port ne "NULL"} {
  set box [$port getBBox]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [[$port getNet] getName]] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name scan_mode_buffer
}

# The top has one tie-high cell for 1,031 loads and one tie-low cell for 641, mostly unused data inputs of the
# table macros: in run top-10-eco the tie-low net read 58.9 ns of slew at its far loads. Each load gets a
# tie cell of its own beside it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$port
}

# extracted parasitics at each corner
proc eco_extract {name} {
  global level_dir corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $level_dir/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
eco_extract 5_route
puts "eco: routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Clock pins at the end of long leaf wires
# Sign-off limits clock slew to 60 ps at the typical corner, which is about 64 ps at the slow one. Each
# register or gate clock pin over the limit here gets a buffer halfway along the wire from its tree buffer,
# shared by the pins of its net that lie within 15 um of it.
set clock_slew_limit 55.0
set clock_buffer BUFx6f_ASAP7_75t_L
set far_pins [dict create]
foreach pin [get_pins -quiet */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict lappend far_pins [$net getName] $iterm
}
set clock_buffers 0
dict for {net_name iterms} $far_pins {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "eco: clock net $net_name has no driver" }
  lassign [$driver getAvgXY] found driver_x driver_y
  while {[llength $iterms]} {
    set first [lindex $iterms 0]
    lassign [$first getAvgXY] found x y
    set group {}
    set rest {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found px py
      if {abs($px - $x) + abs($py - $y) <= [ord::microns_to_dbu 15]} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set iterms $rest
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found px py
      incr sum_x $px
      incr sum_y $py
    }
    set mid_x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
    set mid_y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
    set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $pins \
      -location [list [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $mid_y]] \
      -buffer_name eco_clock_$clock_buffers -net_name eco_clock_${clock_buffers}_net
    incr clock_buffers
  }
}
puts "eco: [dict size $far_pins] clock nets with pins over $clock_slew_limit ps, $clock_buffers buffers added"

# repair
# Nets that the repair splits are timed without wire until routed, so setup and slew keep the bank's wider
# margins (flow/scripts/eco.tcl).
set eco_setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 20}]
set eco_hold_margin $::env(HOLD_SLACK_MARGIN)
set eco_slew_margin [expr {$::env(SLEW_MARGIN) + 10}]
# The repair leaves a net under case analysis alone, so the test mode net is freed for it: with only its port
# buffer, it still read 7.7 ns of slew at the clock gates in run top-10-eco.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin $::env(CAP_MARGIN)
set_case_analysis [expr {$::sdc_mode eq "func" ? 0 : 1}] [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# legal placement
# Only cells within 10 um of a new or resized cell may move, as in the bank's repair stage.
set reach [ord::microns_to_dbu 10]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
# cells near a changed one, found by a grid of 10 um buckets
set buckets [dict create]
foreach inst $changed {
  lassign [$inst getLocation] x y
  dict set buckets [expr {$x / $reach}],[expr {$y / $reach}] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set bx [expr {$x / $reach}]
  set by [expr {$y / $reach}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $buckets [expr {$bx + $dx}],[expr {$by + $dy}]]} { set near 1 }
    }
  }
  if {!$near} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new global route of the changed nets only, then a new detailed route of every signal net
# Run top-10-eco routed every net from a new global route, which needed 37 extra rounds against top-10's 6
# and took bank pin nets and clock nets far round: bank_ready_count1[2] had 125.4 fF of wire against
# 16.0 fF, and setup fell from -10.0 ps to -1,622.8 ps. The second try, with only M2 held back in the tiles
# of top-10's violations, read -145.9 ps on its new global route with as much wire (1,541,303 um). Here the
# global router keeps top-10's routes (incremental mode, started above) and routes only the nets that the
# repair changed. The detailed router then routes every signal net from those guides, since on a routed
# database it stopped on pins without access points when only some nets had lost their wires.
global_route -end_incremental -congestion_report_file [file normalize $level_dir/reports/eco_congestion.rpt]
# timing on the global route, to judge the route before the detailed router's passes
estimate_parasitics -global_routing
puts "eco: global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach name {bank_ready_count1[2] bank_ready_count0[3] bank_rd_ray[335]} {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    report_net -digits 1 [get_full_name $net]
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires of $destroyed nets removed"

file delete -force $level_dir/reports/eco_drc.rpt
detailed_route -output_drc [file normalize $level_dir/reports/eco_drc.rpt] -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
set drc_count 0
if {[file exists $level_dir/reports/eco_drc.rpt]} {
  set report [open $level_dir/reports/eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $drc_count router violations"
write_db $level_dir/5_2_eco.odb

# timing on the new route
eco_extract 5_2_eco
puts "eco: rerouted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
