# Setup and hold repair of the routed top by threshold-voltage swaps only, on parasitics extracted from its
# route.
#
# A cell of ASAP7 and its other threshold-voltage versions have the same size and pins in their abstracts,
# which differ only in the implant layers, so swapping between them leaves every routed wire in place. No
# cell is added, moved, resized or rewired here, and the stage stops with an error if anything but a swap
# changed. Repairs that add cells need a new route, and the two tries of such a stage at the top
# (flow/scripts/eco_top.tcl, runs top-10-eco and top-10-eco2) either lost the timing on a new global route
# or did not converge in detailed routing in the patch south of the first two banks.
#
# The resizer's own swap move could not be used: it took hold buffers for versions of BUFx4, and updating
# its parasitics sent the swapped cells' nets to the global router, which removed their wires. The swaps
# are therefore made here, path by path, each only where the other check keeps its room:
# - setup: a cell on a failing setup path goes one step faster (RVT to LVT, LVT to SLVT) when its output
#   has at least hold_room of hold slack, so that the faster cell cannot make a hold miss;
# - hold: a cell on a failing hold path goes one step slower when its output has at least setup_room of
#   setup slack.
# Clock tree cells, clock gates, hold buffers and the macros are left alone, and SLVT stays under
# slvt_share of the cells.
#
# The last vt stage at the top (make top-hold-routed-vt) also takes two settings, which the earlier ones
# leave at their defaults:
# - VT_SETUP_TARGET (ps, default 0): the setup passes take every path below this slack, not only the failing
#   ones. Run top-17's last vt stage read setup +0.8 ps at SS where sign-off read -1.6 ps on the same paths.
# - VT_SLEW_REPAIR (default 0): before the setup passes, the driver of each pin over its slew limit at any
#   loaded corner goes one step faster, a flip-flop too, while each of its pins keeps hold_room of hold
#   slack. In run top-17, 12 of the 17 pins over the limit at SS had an RVT or LVT driver, mostly OR2x2
#   gates ahead of delay cells, whose SLVT versions bring them under it in a side session on its route.
# - VT_SETUP_DELAY_CELLS (default 0): the setup passes may take the hold stages' delay cells one step
#   faster too, where their output keeps hold_room of hold slack. In run top-17 the two paths that sign-off
#   failed, quadrant inputs into port entries, had only delay cells and SLVT buffers on them, with 62 ps of
#   hold slack at FF. The flow reads them 2.3 ps better than sign-off: it takes the ports' reference
#   register nearest the mean clock arrival at all loaded corners together, and sign-off at each corner
#   alone (flow/scripts/route.tcl reads the constraints again for the same reason).
# - VT_CLOCK_SWAPS (default empty): clock tree cells taken to a named threshold voltage before the passes,
#   as words INSTANCE:R, INSTANCE:L or INSTANCE:SL. Each must be a clock gate or drive a clock net, and a
#   name that is not found stops the stage. The passes that follow repair the setup and hold that the
#   moved clock arrivals change. The bank names the cells that clock its write port registers late
#   (runs/closure.rst, run bank-10), the top the leaf buffer of two late lane registers (run top-20).
# - VT_HOLD_REGISTERS (default 0): the hold passes may take the flip-flop that launches a failing hold path
#   one step slower too, where each of its outputs and data inputs keeps setup_room of setup slack and each
#   data input keeps hold_room of hold slack (a slower flip-flop may need a longer hold time). Its clock pin
#   is a clock tree sink, not a driver, so the tree is left as it is. In run bank-15 three scan-input paths
#   missed hold by up to 2.7 ps at SS with no cell between the two flip-flops, so no other cell could be
#   swapped; taking the launching LVT flip-flop to RVT gave one of them 18 ps on the same parasitics.
source flow/scripts/load.tcl
set ::clock_tree_built 1
# as in the repair stage: on extracted parasitics the input hold margin is left out
set ::env(INPUT_HOLD_MARGIN) 0
load_database $level_dir/5_route.odb
set block [ord::get_db_block]
# Extraction drops the router's patches from the wires (flow/scripts/finish.tcl), so it runs in a session
# of its own (VT_STEP=extract) and the swaps in another, which reads its parasitics. In the first run of
# this stage both were in one session, and the written database had lost 57% of its wire entries, with
# 33,937 V1 enclosure markers in sign-off's DRC.
if {[info exists ::env(VT_STEP)] && $::env(VT_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/5_route.spef
  exit
}
# the routed wires as read, to be found unchanged after the swaps
proc vt_wires {} {
  global block
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires [$net getName] "[$wire length] [$wire count]" }
  }
  return $wires
}
set wires [vt_wires]
foreach corner $corners {
  read_spef -corner $corner $level_dir/5_route.spef
}
# The constraints are read again on the extracted parasitics, so that the ports' budgets count from the
# register that sign-off takes as nearest the mean clock arrival (flow/scripts/route.tcl has the reason). In
# run top-13 this stage read them at loading only.
load_constraints
set hold_room 15.0
set setup_room 40.0
set slvt_share 20.0
set passes 8
set paths_per_pass 3000
set setup_target [expr {[info exists ::env(VT_SETUP_TARGET)] ? $::env(VT_SETUP_TARGET) : 0}]
set slew_repair [expr {[info exists ::env(VT_SLEW_REPAIR)] && $::env(VT_SLEW_REPAIR)}]
set setup_delay_cells [expr {[info exists ::env(VT_SETUP_DELAY_CELLS)] && $::env(VT_SETUP_DELAY_CELLS)}]
set clock_swaps [expr {[info exists ::env(VT_CLOCK_SWAPS)] ? $::env(VT_CLOCK_SWAPS) : ""}]
set hold_registers [expr {[info exists ::env(VT_HOLD_REGISTERS)] && $::env(VT_HOLD_REGISTERS)}]

# A swap changes the cell's pins, which the global router is told of. Its net data is only loaded in its
# incremental mode, and without it the first swap crashed the program. The incremental route is never
# ended: ending it would route the swapped cells' nets again and remove their wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc vt_cells {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}
proc vt_report {title} {
  puts "vt: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  lassign [vt_cells] cells slvt
  puts [format "vt: SLVT on %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
vt_report "routed, before the swaps"

# cells that may be swapped: standard cells of a known threshold voltage, not on a clock net, not a clock
# gate or a hold buffer
set db [ord::get_db]
proc vt_step {inst faster} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name all base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($faster ? 1 : -1)}]
  if {$index < 0 || $index > 2} { return "" }
  set master [$db findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$master eq "NULL"} { return "" }
  return $master
}
proc vt_swappable {inst {delay_cells 0}} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set name [$master getName]
  if {(!$delay_cells && [string match HB* $name]) || [string match ICG* $name]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
# a flip-flop: a sequential standard cell whose only clock net pins are inputs, and whose other pins keep
# the rooms given (setup on outputs and data inputs, hold on data inputs)
proc vt_register_room {cell setup_room hold_room} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} { return 0 }
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [get_property $pin direction]
    if {[$net getSigType] eq "CLOCK"} {
      if {$direction ne "input"} { return 0 }
      set clocked 1
      continue
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_room} { return 0 }
    if {$direction eq "input"} {
      set hold [get_property $pin slack_min]
      if {[string is double -strict $hold] && $hold < $hold_room} { return 0 }
    }
  }
  return $clocked
}

# The pins over their slew limit at each loaded corner, read from the timer's report: pin, limit, slew
# and slack on each row. A row that does not parse stops the stage.
proc vt_slew_pins {} {
  global corners
  set found [dict create]
  foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [regexp {^-+$} $line]} continue
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line all pin limit slew slack]} {
        error "vt: slew report line not understood: $line"
      }
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} { dict set found $pin $slack }
    }
  }
  return $found
}
proc vt_slew_report {title} {
  set pins [vt_slew_pins]
  puts "vt: $title: [dict size $pins] pins over their slew limit at [join $::corners {, }]"
  dict for {pin slack} $pins { puts [format "vt:   %s %.1f ps" $pin $slack] }
}

lassign [vt_cells] cell_count slvt_count
set swaps 0
# A pass plans its swaps first and makes them together; SLVT stays under slvt_share of the cells.
proc vt_plan {inst master} {
  global todo slvt_count cell_count slvt_share
  set to_slvt [string match *_SL [$master getName]]
  if {$to_slvt && 100.0 * ($slvt_count + 1) / $cell_count > $slvt_share} return
  set from_slvt [string match *_SL [[$inst getMaster] getName]]
  incr slvt_count [expr {$to_slvt - $from_slvt}]
  lappend todo $inst $master
}
proc vt_apply {} {
  global todo swaps
  foreach {inst master} $todo {
    $inst swapMaster $master
  }
  set count [expr {[llength $todo] / 2}]
  incr swaps $count
  set todo {}
  return $count
}
set todo {}
foreach word $clock_swaps {
  if {![regexp {^(.+):(R|L|SL)$} $word all name vt]} { error "vt: clock swap not understood: $word" }
  # named as the timer names it, with plain brackets
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { error "vt: clock swap names no cell: $name" }
  set inst [sta::sta_to_db_inst $cell]
  set clock_cell [string match ICG* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} { error "vt: clock swap names a cell that drives no clock net: $name" }
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] all base was]} {
    error "vt: clock swap names a cell of no known threshold voltage: $name"
  }
  set master [$db findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "vt: no ${base}_ASAP7_75t_$vt for $name" }
  if {$was eq $vt} continue
  incr slvt_count [expr {($vt eq "SL") - ($was eq "SL")}]
  $inst swapMaster $master
  incr swaps
  puts "vt: clock cell $name from $was to $vt"
}
if {[llength $clock_swaps]} { vt_report "after the clock swaps" }
if {$slew_repair} {
  vt_slew_report "before the slew swaps"
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set done [dict create]
    dict for {name slack} [vt_slew_pins] {
      # the violating pin's own cell where it is a driver, else the driver of its net
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      if {[llength $pin] != 1} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst eq "NULL" || [dict exists $done [$inst getName]]} continue
      dict set done [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock] || [string match HB* [$master getName]] || [string match ICG* [$master getName]]} continue
      # no clock tree cell: a cell that drives a clock net
      set room 1
      foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set net [[sta::sta_to_db_pin $cell_pin] getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
          if {[get_property $cell_pin direction] eq "output"} { set room 0 }
          continue
        }
        set slack [get_property $cell_pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold_room} { set room 0 }
      }
      if {!$room} continue
      set faster [vt_step $inst 1]
      if {$faster ne ""} { vt_plan $inst $faster }
    }
    set pass_swaps [vt_apply]
    puts "vt: slew pass $pass: $pass_swaps cells swapped"
    if {!$pass_swaps} break
  }
  vt_slew_report "after the slew swaps"
}
foreach {check faster room_property room} [list setup 1 slack_min $hold_room hold 0 slack_max $setup_room] {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set target [expr {$check eq "setup" ? $setup_target : 0}]
    set ends [find_timing_paths -path_delay $path_delay -group_path_count $paths_per_pass -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    if {![llength $ends]} break
    # The slacks are read before any swap of the pass, so that the timer is brought up to date once a pass.
    # The pins of every path are taken first: reading a pin's slack frees the timer's path objects.
    set path_pins {}
    foreach end $ends {
      lappend path_pins [[$end path] pins]
    }
    set done [dict create]
    foreach pins $path_pins {
      foreach pin $pins {
        # driver pins of cells only: a port's pin has no instance part in its name
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[dict exists $done [$inst getName]]} continue
        dict set done [$inst getName] 1
        if {$check eq "hold" && $hold_registers && [vt_register_room [get_cells -of_objects $pin] $setup_room $hold_room]} {
          set master [vt_step $inst 0]
          if {$master ne ""} { vt_plan $inst $master }
          continue
        }
        if {![vt_swappable $inst [expr {$check eq "setup" && $setup_delay_cells}]]} continue
        set slack [get_property $pin $room_property]
        if {$slack eq "" || $slack < $room} continue
        set master [vt_step $inst $faster]
        if {$master ne ""} { vt_plan $inst $master }
      }
    }
    set pass_swaps [vt_apply]
    puts "vt: $check pass $pass: [llength $ends] endpoints below $target ps, $pass_swaps cells swapped"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    if {!$pass_swaps} break
  }
}

# every change must be a swap between versions of one cell
proc vt_base {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend others "new cell $name ($master)"
    continue
  }
  set was [dict get $masters $name]
  if {$was eq $master} continue
  if {[vt_base $was] eq [vt_base $master]} {
    incr swapped
  } else {
    lappend others "$name resized from $was to $master"
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  lappend others "cell count went from [dict size $masters] to [llength [$block getInsts]]"
}
if {[vt_wires] ne $wires} {
  lappend others "routed wires changed"
}
if {[llength $others]} {
  error "vt: the repair changed more than threshold voltages: [lrange $others 0 9]"
}
puts "vt: $swapped cells swapped to another threshold voltage ($swaps swaps)"
vt_report "after the swaps"
if {$slew_repair} { vt_slew_report "after the swaps" }
write_db $level_dir/5_3_vt.odb
