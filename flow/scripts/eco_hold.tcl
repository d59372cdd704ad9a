# Hold repair of the routed top by delay cells at the data pins of the failing endpoints, on parasitics
# extracted from its route, then a new global route of the changed nets and a new detailed route.
#
# Why a stage of its own: no top stage after the tree stage adds hold cells (flow/scripts/route.tcl has the
# reason), and in run top-14 sign-off found 670 hold misses at FF, 296 of them from the last bank's read data
# into the batch former's bus register (-77.6 ps), with no hold cell on the path. The resizer's own hold
# repair routes each new cell's nets with the global router before the next, on the global route and on
# extracted parasitics alike, and did not end in reasonable time at the top (run top-14a and its side trial).
# Here each failing endpoint gets a delay cell in front of its data pin, chosen by a table of the cells'
# delays, in rounds that read the timing again; the cells are then legalised with every other cell held,
# every net gets a new global route, slew and capacitance are repaired on it as in the route stage, and the
# detailed router routes every signal net again.
#
# A cell goes in only where the endpoint's setup slack keeps setup_guard after it: at the slow corner a
# delay cell takes about twice its delay at the fast one, so an endpoint whose window is too narrow for
# both is left as it is and listed.
source flow/scripts/load.tcl
set ::clock_tree_built 1
# as in the repair and vt stages: on extracted parasitics the input hold margin is left out
set ::env(INPUT_HOLD_MARGIN) 0
load_database $::env(FLOW_HOLD_INPUT)
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_HOLD_SPEF)
}
# read again on the extracted parasitics (flow/scripts/route.tcl has the reason)
load_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# hold target and setup guard in ps, at the worst corner of each
# The target leaves room for what the new route takes back: in run top-15, with a target of 8 ps, the flow's
# extraction of the new route read -9.5 ps at FF, and sign-off -4.8 ps after the second vt stage.
set hold_target 15.0
set setup_guard 12.0
# slow-corner delay of a delay cell over its fast-corner delay (the cells' tables at 5 ps and 1.44 fF: 2.0 to 2.1)
set slow_ratio 2.2
set rounds 4
# delay cells and their fast-corner delays in ps at 5 ps input slew and 1.44 fF (the RVT library's tables)
set delay_cells {
  HB4xp67_ASAP7_75t_R 40.7
  HB3xp67_ASAP7_75t_R 31.8
  HB2xp67_ASAP7_75t_R 23.7
  HB1xp67_ASAP7_75t_R 16.4
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

proc hold_report {title} {
  puts "hold eco: $title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "hold eco: [llength $paths] hold endpoints below 0 ps"
}
hold_report "before"

set added 0
set new_nets {}
set touched_nets [dict create]
set left [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  # Endpoints and slacks are read before any cell goes in: each cell ends the paths found.
  set endpoints {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    lappend endpoints [list [get_full_name $pin] [get_property $path slack]]
  }
  set placed 0
  foreach endpoint $endpoints {
    lassign $endpoint name hold_slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      dict set left $name "port"
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack > 1e20} {
      set setup_slack 1e6
    }
    set need [expr {$hold_target - $hold_slack}]
    set room [expr {($setup_slack - $setup_guard) / $slow_ratio}]
    # the smallest cell that meets the need, else the largest that the room allows
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $room && ($chosen eq "" || $delay >= $need)} {
        set chosen $cell
        set chosen_delay $delay
      }
    }
    if {$chosen eq ""} {
      dict set left $name [format "hold %.1f ps, setup %.1f ps: no room" $hold_slack $setup_slack]
      continue
    }
    dict unset left $name
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    dict set touched_nets [$net getName] 1
    insert_buffer -buffer_cell $chosen -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$added -net_name eco_hold_${added}_net
    incr added
    incr placed
  }
  puts "hold eco: round $round, [llength $paths] endpoints below $hold_target ps, $placed cells added"
  if {$placed == 0} break
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
hold_report "cells in, their nets not yet routed"
puts "hold eco: $added delay cells added at [dict size $touched_nets] nets"
foreach {name reason} $left {
  puts "hold eco: left $name ($reason)"
}

# legal placement of the new cells, every other cell held
# Each new cell keeps a site free on either side, so that its pins leave room to reach the pins beside it.
# In a side session on run top-15a's placement, the router's pin access found an access point on every pin.
set new_cells [get_cells eco_hold_*]
set_placement_padding -instances $new_cells -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances $new_cells -left 0 -right 0
check_placement -verbose

# Every signal net loses its wires and gets a new global route, then a new detailed route.
# In run top-15a only the changed nets lost their wires, and the detailed router stopped on a pin without an
# access point on a net that kept its wires (DRT-1231, the scan enable of u_batch_former.g_lane[0].bus_q[195],
# as in this stage's first run without the free sites); a second detailed route in the same session then
# began from the first one's state, counted its 9,964 violations from the start and ended with 10,016 after
# eleven passes, shorts on every layer.
# In run top-15 the changed nets got their global routes in the router's incremental mode, which keeps every
# other route and its use of the grid: 236 of the 1,808 nets into the delay cells got routes that spread over
# 20 um or more beyond their pins, the worst 188 um for pins 113 um apart (_000310_, from an OR2x2 into the
# first delay cell of u_batch_former.g_lane[1].bus_q[101]), and 171 of the 227 slew misses at sign-off were
# at those cells' inputs. Here the global router routes every net again, as in the route stage.
set changed 0
set destroyed 0
foreach net [$block getNets] {
  if {[string match eco_hold_* [$net getName]] || [dict exists $touched_nets [$net getName]]} {
    incr changed
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "hold eco: $changed changed nets, wires of $destroyed nets removed"
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file normalize $level_dir/reports/hold_congestion.rpt]
estimate_parasitics -global_routing

# the delay cells' input nets: how far their global routes spread beyond their pins
set spread 0
set counted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins $x $y
  }
  set guides [$net getGuides]
  if {![llength $guides] || ![llength $pins]} continue
  set xs {}; set ys {}
  foreach {x y} $pins { lappend xs $x; lappend ys $y }
  set pin_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set gxs {}; set gys {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend gxs [$box xMin] [$box xMax]
    lappend gys [$box yMin] [$box yMax]
  }
  set guide_span [expr {[tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs] + [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys]}]
  incr counted
  if {$guide_span > $pin_span + [ord::microns_to_dbu 20]} {
    incr spread
  }
}
puts "hold eco: $spread of $counted delay cell input nets spread 20 um or more beyond their pins"

proc slew_report {title} {
  puts "hold eco: $title: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violations on the global route"
}
puts "hold eco: global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
slew_report "before repair"

# slew and capacitance repair on the global route, as in the route stage (flow/scripts/route.tcl has the
# reasons for the margins and the test mode net)
if {[info exists ::env(TEST_MODE_PORT)]} {
  unset_case_analysis [get_ports $::env(TEST_MODE_PORT)]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[info exists ::env(TEST_MODE_PORT)]} {
  set_case_analysis [expr {$::sdc_mode eq "func" ? 0 : 1}] [get_ports $::env(TEST_MODE_PORT)]
}
global_route -start_incremental
detailed_placement -max_displacement {1000 300}
global_route -end_incremental -congestion_report_file [file normalize $level_dir/reports/hold_congestion_design.rpt]
check_placement -verbose
estimate_parasitics -global_routing
puts "hold eco: global route after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
slew_report "after repair"
write_db $level_dir/5_4_hold_grt.odb

file delete -force $level_dir/reports/hold_drc.rpt
# Twelve passes (the router counts them from 0, so the last is number 11), one more than the route stage's
# eleven: in run top-15 the route stage's last pass left 53 violations. In run top-27 the thirteenth pass left
# the count where the twelfth had (75) and ran on one thread, in the lane column's crowded tiles, for 27.5
# minutes against 1.4 to 7.6 for each of the sixth to the twelfth. The routed hold stage after this one
# routes every net but the clock nets again.
set route_end_iteration 11
detailed_route -output_drc [file normalize $level_dir/reports/hold_drc.rpt] -drc_report_iter_step 5 \
  -droute_end_iter $route_end_iteration -verbose 1
set drc_count 0
if {[file exists $level_dir/reports/hold_drc.rpt]} {
  set report [open $level_dir/reports/hold_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "hold eco: $drc_count router violations"
write_db $::env(FLOW_HOLD_OUTPUT)
