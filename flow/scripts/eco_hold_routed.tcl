# Hold repair of the routed top after the hold stage and its second vt stage: delay cells at the failing
# endpoints or on their paths, on parasitics extracted from the route, with the clock wires kept and every
# other net routed again in detail.
#
# Why a stage of its own: the hold stage (flow/scripts/eco_hold.tcl) puts its cells in before the route
# that it makes, and that route, clock wires included, moves the hold slack again. In run top-16 its route
# and the second vt stage left 17 endpoints below 0 ps at FF (-15.1 ps): six lane bus registers' scan
# inputs, which its own timing had put at 0 ps or more before the route, and endpoints that had no room at
# their data pin. Here the clock wires stay as routed and extracted (further down: why the others do not).
#
# A cell goes in front of the endpoint's data pin when that pin's setup slack keeps setup_guard after it
# (at SS a delay cell takes about twice its FF delay). Where it does not, the cell goes in front of the
# nearest input pin back along the hold path whose own setup slack, the worst of every path through it,
# keeps that room: a cell there delays only paths through that pin. An endpoint with no such pin is left
# and listed.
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
# The global router keeps its routes and marks each net that the cells below change.
global_route -start_incremental

# hold target and setup guard in ps, at the worst corner of each; the cells' delays as in the hold stage
set hold_target 10.0
set setup_guard 12.0
set slow_ratio 2.2
set rounds 3
set delay_cells {
  HB4xp67_ASAP7_75t_R 40.7
  HB3xp67_ASAP7_75t_R 31.8
  HB2xp67_ASAP7_75t_R 23.7
  HB1xp67_ASAP7_75t_R 16.4
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

proc hold_report {title} {
  puts "hold routed: $title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "hold routed: [llength $paths] hold endpoints below 0 ps"
}
hold_report "before"

# the smallest cell that meets the need, else the largest that the room allows, or ""
proc choose_cell {need room} {
  set chosen ""
  foreach {cell delay} $::delay_cells {
    if {$delay <= $room && ($chosen eq "" || $delay >= $need)} {
      set chosen $cell
    }
  }
  return $chosen
}

set added 0
set touched_nets [dict create]
set left [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack]
  # Each endpoint's candidate pins are read before any cell goes in: each cell ends the paths found.
  set work {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set candidates {}
    set points [get_property $path points]
    # from the endpoint back, every input pin of a cell on the path but the startpoint's
    for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin direction] ne "input"} continue
      lappend candidates [get_full_name $pin]
    }
    lappend work [list $endpoint [get_property $path slack] $candidates]
  }
  set placed 0
  foreach item $work {
    lassign $item endpoint hold_slack candidates
    set need [expr {$hold_target - $hold_slack}]
    set chosen ""
    foreach name $candidates {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      # not in front of a macro's or a bank's pin
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack eq "" || $setup_slack > 1e20} {
        set setup_slack 1e6
      }
      set room [expr {($setup_slack - $setup_guard) / $slow_ratio}]
      set cell [choose_cell $need $room]
      if {$cell ne ""} {
        set chosen $cell
        set chosen_pin $pin
        break
      }
    }
    if {$chosen eq ""} {
      dict set left $endpoint [format "hold %.1f ps: no pin on its path with room" $hold_slack]
      continue
    }
    dict unset left $endpoint
    set iterm [sta::sta_to_db_pin $chosen_pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    dict set touched_nets [$net getName] 1
    puts "hold routed: $endpoint ([format %.1f $hold_slack] ps): $chosen at [get_full_name $chosen_pin]"
    insert_buffer -buffer_cell $chosen -load_pins [list $chosen_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_routed_$added -net_name eco_hold_routed_${added}_net
    incr added
    incr placed
  }
  puts "hold routed: round $round, [llength $paths] endpoints below $hold_target ps, $placed cells added"
  if {$placed == 0} break
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
hold_report "cells in, their nets not yet routed"
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
puts "hold routed: $added delay cells added at [dict size $touched_nets] nets"
foreach {name reason} $left {
  puts "hold routed: left $name ($reason)"
}

# legal placement of the new cells, a free site on either side, every other cell held
set new_cells [get_cells eco_hold_routed_*]
set_placement_padding -instances $new_cells -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_routed_* [$inst getName]]} continue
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

# Every signal net but the clock nets loses its wires: the clock wires stay as routed and extracted, and the
# other nets are routed again in detail from the global routes that they have, the changed nets from new
# ones. Two side runs of this stage on run top-16 kept more wires, and the detailed router stopped before its
# first pass on a pin without an access point (DRT-1231), each time the scan enable of
# u_reorder.g_queue[2].g_entry[4].entry_q[51], on a net that had kept its wires: in the first only the
# changed nets had lost theirs, in the second also the 7,703 nets of the 4,890 cells within 2 um of a new
# cell. The hold stage's first forms stopped in the same way (run top-15a).
set removed 0
set kept_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept_clocks
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "hold routed: wires of $removed signal nets removed, $kept_clocks clock nets keep theirs"
global_route -end_incremental -congestion_report_file [file normalize $level_dir/reports/hold_routed_congestion.rpt]

file delete -force $level_dir/reports/hold_routed_drc.rpt
set route_end_iteration 24
detailed_route -output_drc [file normalize $level_dir/reports/hold_routed_drc.rpt] -drc_report_iter_step 5 \
  -droute_end_iter $route_end_iteration -verbose 1
set drc_count 0
if {[file exists $level_dir/reports/hold_routed_drc.rpt]} {
  set report [open $level_dir/reports/hold_routed_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "hold routed: $drc_count router violations"
write_db $::env(FLOW_HOLD_OUTPUT)
