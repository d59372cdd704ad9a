# Clock tree balancing by groups of sinks, after the tree builder.
#
# The builder's latency balancing misjudges its own delay buffers behind the clock gates: each gated group
# came out within 10 ps, but the groups' means spread over 150 ps, and the chains added to the register
# tree made it about 770 ps deep (run top-7). Its delay buffers are taken out, and each branch is padded
# instead, as high in the tree as its sinks allow, until every group meets the latest one. A hardened
# block counts as a group whose latency is its clock pin's plus the insertion delay in its timing model.

set balance_buffer $::env(CTS_BUFFER)
set balance_passes 3
set balance_feed_step 80

# insertion delay of each hardened block's clock pin, from its slow timing model
proc balance_insertion {master_name pin_name} {
  foreach lib $::env(FLOW_MACRO_LIBS) {
    set path [string map {@CORNER@ slow} $lib]
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp "cell *\\(\"?$master_name\"?\\)" $text]} continue
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { set start [string first "pin($pin_name)" $text] }
    if {$start < 0} { return 0.0 }
    set tail [string range $text $start end]
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $tail -> value]} {
      return $value
    }
    return 0.0
  }
  return 0.0
}

proc balance_is_repeater {master} {
  set name [$master getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

proc balance_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
  return $value
}

# the tree below a net: its groups of sinks and its child branches
# A group is {kind latency pins}: registers on the net, a clock gate (measured at its registers), or a
# block pin. A branch is a repeater whose output drives more of the tree.
proc balance_collect {net} {
  set groups {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set latency [balance_arrival $iterm]
      if {$latency eq ""} continue
      set latency [expr {$latency + [balance_insertion [$master getName] [[$iterm getMTerm] getName]]}]
      lappend groups [list pin $latency [list $iterm]]
    } elseif {[balance_is_repeater $master]} {
      set output [lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      lappend groups [list branch [$output getNet] [list $iterm]]
    } elseif {[string match ICG* [$master getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set latencies [balance_sink_latencies $gated]
      if {![llength $latencies]} continue
      lappend groups [list pin [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [list $iterm]]
    } else {
      set latency [balance_arrival $iterm]
      if {$latency eq ""} continue
      lappend registers [list $iterm $latency]
    }
  }
  if {[llength $registers]} {
    set sum 0.0
    foreach register $registers { set sum [expr {$sum + [lindex $register 1]}] }
    lappend groups [list registers [expr {$sum / [llength $registers]}] [lmap register $registers {lindex $register 0}]]
  }
  return $groups
}

# arrivals at every register below a net, through repeaters and gates
proc balance_sink_latencies {net} {
  set latencies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[balance_is_repeater $master] || [string match ICG* [$master getName]]} {
      foreach it [$inst getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
          lappend latencies {*}[balance_sink_latencies [$it getNet]]
        }
      }
    } elseif {![$master isBlock]} {
      set latency [balance_arrival $iterm]
      if {$latency ne ""} { lappend latencies $latency }
    }
  }
  return $latencies
}

# every net of the tree below a net
proc balance_sink_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[balance_is_repeater [$inst getMaster]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend nets {*}[balance_sink_nets [$output getNet]] }
    }
  }
  return $nets
}

# latest group below a net, and the pads that each part of the tree needs to reach a target
proc balance_latest {net} {
  set latest -1e9
  foreach group [balance_collect $net] {
    lassign $group kind value
    set latency [expr {$kind eq "branch" ? [balance_latest $value] : $value}]
    set latest [expr {max($latest, $latency)}]
  }
  return $latest
}

# smallest pad that every group below a net needs
proc balance_need {net target} {
  set need 1e9
  foreach group [balance_collect $net] {
    lassign $group kind value
    if {$kind eq "branch"} {
      set need [expr {min($need, [balance_need $value $target])}]
    } else {
      set need [expr {min($need, $target - $value)}]
    }
  }
  return [expr {max(0.0, $need)}]
}

# chain of buffers ahead of some loads of a net, each put at the given point or the loads' middle
proc balance_pad {net loads count {points {}}} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]]
  set pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
  set anchor [lindex $loads 0]
  for {set index 0} {$index < $count} {incr index} {
    set location [expr {$index < [llength $points] ? [lindex $points $index] : $middle}]
    set name balance_${::balance_count}
    incr ::balance_count
    insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name $name -net_name ${name}_net
    # the new buffer drives the anchor's net; the next one goes ahead of it
    set driver ""
    foreach iterm [[$anchor getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "balance: no driver after inserting $name" }
    set anchor [$driver findITerm A]
    set pins [get_pins [$driver getName]/A]
  }
}

# pads below a net, given the pad that its driver already adds
proc balance_apply {net target given step} {
  foreach group [balance_collect $net] {
    lassign $group kind value loads
    if {$kind eq "branch"} {
      set need [balance_need $value $target]
    } else {
      set need [expr {max(0.0, $target - $value)}]
    }
    set count [expr {int(round(($need - $given) / $step))}]
    if {$count > 0} {
      balance_pad $net $loads $count
    }
    if {$kind eq "branch"} {
      balance_apply $value $target [expr {$given + $count * $step}] $step
    }
  }
}

set block [ord::get_db_block]
set ::balance_count 0

# the builder's delay buffers out
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "balance: $removed delay buffers of the tree builder removed"
estimate_parasitics -placement

# one buffer's delay in a chain of the tree buffer
set step 16.0
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {$source eq ""} continue
  set port [$block findBTerm [get_full_name $source]]
  if {$port eq "NULL"} continue
  set root [$port getNet]

  # Hardened blocks hang on the builder's macro tree, five levels deep, and were the latest groups on it.
  # Each block's clock pin is fed instead from the tree's root net by repeaters of its own, one every 80 um.
  set tree_root [$block findInst clkbuf_0_[get_name $clock]]
  if {$tree_root ne "NULL"} {
    set tap [[$tree_root findITerm A] getNet]
    set tap_driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} { set tap_driver $iterm }
    }
    lassign [$tap_driver getAvgXY] found tap_x tap_y
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[balance_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName]] <= 0.0} continue
        if {[lsearch -exact [balance_sink_nets $root] $net] < 0} continue
        $iterm disconnect
        $iterm connect $tap
        estimate_parasitics -placement
        lassign [$iterm getAvgXY] found pin_x pin_y
        set length [ord::dbu_to_microns [expr {abs($pin_x - $tap_x) + abs($pin_y - $tap_y)}]]
        set count [expr {max(1, int(ceil($length / $balance_feed_step)))}]
        set points {}
        for {set index 0} {$index < $count} {incr index} {
          set fraction [expr {double($index) / $count}]
          lappend points [list [ord::dbu_to_microns [expr {round($pin_x + ($tap_x - $pin_x) * $fraction)}]] \
            [ord::dbu_to_microns [expr {round($pin_y + ($tap_y - $pin_y) * $fraction)}]]]
        }
        balance_pad $tap [list $iterm] $count $points
        puts [format "balance: %s/%s fed by %d repeaters over %.0f um" [$inst getName] [[$iterm getMTerm] getName] \
          $count $length]
      }
    }
  }

  # tree buffers left without loads
  set unloaded 1
  while {$unloaded} {
    set unloaded 0
    foreach inst [$block getInsts] {
      if {![balance_is_repeater [$inst getMaster]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr unloaded
    }
  }

  for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set target [balance_latest $root]
    set start $::balance_count
    balance_apply $root $target 0.0 $step
    puts [format "balance: %s pass %d, target %.1f ps, %d buffers" [get_name $clock] $pass $target \
      [expr {$::balance_count - $start}]]
    if {$::balance_count == $start} break
  }
}

# the scan chains follow the tree's leaves
source flow/scripts/scan_order.tcl
