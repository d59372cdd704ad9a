# Hold repair of a routed level: delay cells at the failing endpoints or on their paths, on parasitics
# extracted from the route, with every net but the clock nets routed again in detail. At the
# top it follows the hold stage and its second vt stage; at the bank it follows the vt stage after the
# repair stage, with settings that the top leaves at their defaults:
# - HOLD_ROUTED_SLEW (default 0): before the delay cells, repair_design mends the pins over their slew or
#   capacitance limit, with the repair stage's margins (flow/scripts/eco.tcl), and a long net still over
#   the limit gets a buffer halfway to its loads;
# - HOLD_ROUTED_TARGET (ps, default 10), HOLD_ROUTED_REACH (um, default 0) and HOLD_ROUTED_PADDING
#   (sites, default 1), described where they are read;
# - HOLD_ROUTED_END_ITERATION (default 24): the detailed router's passes; the bank takes its repair
#   stage's 40.
# Run bank-11's repair stage routed every net again after its own hold repair, and the new route, clock
# nets too, left 1 endpoint at -21.3 ps at FF (a ring read register into an SRAM address pin, whose
# macro is clocked 53 ps after it) and 9 pins over the slew limit at SS: hold buffers driving long wires
# and the clock gates' test enables.
#
# Why a stage of its own: the hold stage (flow/scripts/eco_hold.tcl) puts its cells in before the route
# that it makes, and that route, clock wires included, moves the hold slack again. In run top-16 its route
# and the second vt stage left 17 endpoints below 0 ps at FF (-15.1 ps): six lane bus registers' scan
# inputs, which its own timing had put at 0 ps or more before the route, and endpoints that had no room at
# their data pin. Here the clock nets keep their wires going into the detailed router (further down: what it
# still changes, and why the other nets do not keep theirs).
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
# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[info exists ::env(HOLD_ROUTED_SLEW)] && $::env(HOLD_ROUTED_SLEW)} {
  puts "hold routed: slew and capacitance before repair"
  report_check_types -max_slew -max_capacitance -violators -digits 3
  repair_design -slew_margin [expr {$::env(SLEW_MARGIN) + 10}] -cap_margin $::env(CAP_MARGIN)
  # repair_design judges nets by wire load models here (EST-0027), so a long routed net whose loads are
  # over the limit on the extracted parasitics can stay: in run bank-11 the test mode buffer at the port
  # drove six clock gates' test enables 40 to 100 um away at 0.346 ns. Such a net gets a buffer halfway
  # between its driver and those loads, which then drives them.
  with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
  set over [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    dict lappend over [$net getName] $pin
  }
  set split 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - dx dy
        set driver found
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set dx [$box xMin]
        set dy [$box yMin]
        set driver found
      }
    }
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      incr sx $x
      incr sy $y
    }
    set x [expr {($dx + $sx / [llength $pins]) / 2}]
    set y [expr {($dy + $sy / [llength $pins]) / 2}]
    puts "hold routed: $name, [llength $pins] loads over the slew limit, buffer at\
      [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] um"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_split_$split -net_name eco_slew_split_${split}_net
    incr split
  }
  puts "hold routed: slew and capacitance after repair, $split nets split, new nets without wire"
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

# hold target and setup guard in ps, at the worst corner of each; the cells' delays as in the hold stage
# HOLD_ROUTED_TARGET (ps, default 10): the bank's write port has no room for a cell at each of its
# registers' inputs within 10 ps, where sign-off found 1 endpoint below 0 ps (run bank-11).
set hold_target [expr {[info exists ::env(HOLD_ROUTED_TARGET)] ? $::env(HOLD_ROUTED_TARGET) : 10.0}]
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

# legal placement of the new and resized cells, a free site on either side, every other cell held
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
}
set new_cells [get_cells -quiet [lmap inst $changed_insts {$inst getName}]]
puts "hold routed: [llength $changed_insts] new or resized cells"
# HOLD_ROUTED_PADDING (sites, default 1): free sites kept on either side of each new or resized cell
set padding [expr {[info exists ::env(HOLD_ROUTED_PADDING)] ? $::env(HOLD_ROUTED_PADDING) : 1}]
if {[llength $new_cells] && $padding > 0} {
  set_placement_padding -instances $new_cells -left $padding -right $padding
}
# HOLD_ROUTED_REACH (um, default 0): cells within this distance of a new or resized cell may move too. At
# the bank, with every other cell held, 15 of 120 cells found no room beside the write port (DPL-0036).
set reach [ord::microns_to_dbu [expr {[info exists ::env(HOLD_ROUTED_REACH)] ? $::env(HOLD_ROUTED_REACH) : 0}]]
set changed_set [dict create]
set boxes {}
foreach inst $changed_insts {
  dict set changed_set [$inst getName] 1
  lassign [$inst getLocation] x y
  lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
set held {}
set locations [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $changed_set [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  dict set locations [$inst getName] [$inst getLocation]
  set near 0
  if {$reach > 0} {
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
puts "hold routed: [llength $held] cells held, [expr {[dict size $locations] - [llength $held]}] near cells free"
# At the bank, 6 write port registers found no room within 40 um by 20 rows, with every cell within 10 um
# of a new one free; the legaliser's own reach places them.
if {$reach > 0} {
  detailed_placement
} else {
  detailed_placement -max_displacement {40 20}
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {[llength $new_cells] && $padding > 0} {
  set_placement_padding -instances $new_cells -left 0 -right 0
}
check_placement -verbose
# cells that the legaliser moved
set moved 0
dict for {name location} $locations {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr moved
  }
}
puts "hold routed: $moved other cells moved"

# The global router routes the changed nets and ends its incremental mode before any wire is removed: it
# takes a removed wire as a change too, and at the bank its maze router was still on the 15,243 nets
# whose wires had been removed after 20 minutes.
global_route -end_incremental -congestion_report_file [file normalize $level_dir/reports/hold_routed_congestion.rpt]

# Every signal net but the clock nets loses its wires: the clock nets go into detailed routing with their
# wires, and the other nets are routed again in detail from the global routes that they have, the changed
# nets from new ones. The detailed router still rips up and routes again parts of clock nets where it
# repairs: at the bank (run bank-12) 68 of the 189 clock nets came out with other wires. Two side runs of this stage on run top-16 kept more wires, and the detailed router stopped before its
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

file delete -force $level_dir/reports/hold_routed_drc.rpt
set route_end_iteration [expr {[info exists ::env(HOLD_ROUTED_END_ITERATION)] ? $::env(HOLD_ROUTED_END_ITERATION) : 24}]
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
