# supplies and macros of the floorplan, or the constraints of the globally placed level in one mode
source flow/scripts/load.tcl
set subject $::env(FLOW_CHECK)
set failures 0
proc check {ok text} {
  if {$ok} {
    puts "check: $text"
  } else {
    puts "fail: $text"
    incr ::failures
  }
}

if {$subject eq "supplies"} {
  read_db $level_dir/2_floorplan.odb
  set block [ord::get_db_block]

  # every supply pin on a supply net, and the grid reaching every placed instance
  set loose {}
  foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [[$inst findITerm [$mterm getName]] getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend loose "[$inst getName]/[$mterm getName]"
      }
    }
  }
  check [expr {![llength $loose]}] "every supply pin is on a supply net ([llength $loose] not [lrange $loose 0 4])"
  foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    check $connected "$net grid reaches every placed instance[expr {$connected ? "" : ": $message"}]"
  }

  # macros fixed inside the core, apart
  set core [$block getCoreArea]
  set boxes {}
  set placed_badly {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend placed_badly [$inst getName]
    }
    foreach other $boxes {
      lassign $other name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend placed_badly "[$inst getName] over $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  check [expr {[llength $boxes] && ![llength $placed_badly]}] \
    "[llength $boxes] macros fixed inside the core without overlap $placed_badly"
} else {
  # every object that the constraints name must exist
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command matched_$command
    proc $command {args} [string map [list @COMMAND@ $command] {
      set found [matched_@COMMAND@ {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        puts "fail: @COMMAND@ $args matches nothing"
        incr ::failures
      }
      return $found
    }]
  }

  read_db $level_dir/3_1_global_place.odb
  set block [ord::get_db_block]
  set ::sdc_mode $subject
  set ::sdc_test_free 0
  read_sdc $::env(FLOW_SDC)
  check [expr {$failures == 0}] "$subject: every name in the constraints matches"
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set faults [sta::check_timing_cmd 1 1 1 1 0 1 1]
  foreach fault $faults {
    puts "  [lindex $fault 0] [lrange $fault 1 5]"
  }
  check [expr {![llength $faults]}] "$subject: no missing delay, loop, clock or generated clock fault"

  # OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift mode the
  # registers behind a gate, and what they alone feed, show as unconstrained. Sign-off times them; here
  # each such endpoint must be explained by a gated register, and every other one fails.
  set gated {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set gated [string map {\\ ""} [$inst getName]] 1
      }
    }
  }
  set unexplained {}
  set explained 0
  foreach fault [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $fault 1 end] {
      set owner [string range $name 0 [expr {[string last / $name] - 1}]]
      set ok [expr {$subject eq "shift" && [dict exists $gated $owner]}]
      set sink [get_pins -quiet $name]
      if {![llength $sink]} {
        set sink [get_ports -quiet $name]
      }
      if {!$ok && $subject eq "shift" && [llength $sink]} {
        foreach start [get_fanin -to $sink -flat -startpoints_only -only_cells] {
          if {[dict exists $gated [get_full_name $start]]} {
            set ok 1
            break
          }
        }
      }
      if {$ok} {
        incr explained
      } else {
        lappend unexplained $name
      }
    }
  }
  check [expr {![llength $unexplained]}] "$subject: no unconstrained endpoint\
    ($explained behind clock gates held open, [llength $unexplained] other: [lrange $unexplained 0 9])"
}

if {$failures} {
  puts "fail: $level $subject, $failures checks"
  exit 1
}
puts "check: $level $subject passed"
