# Scan chains stitched again leaf by leaf, once the clock tree stands.
#
# Stitched by location before the tree, neighbours in a chain mostly sat on different leaves of a deep tree,
# and their shift paths took about 20,000 hold buffers at the top (run top-8). Each chain's own segment is
# now ordered by the net that clocks each flop: the leaves follow one another by location, and the flops of
# a leaf by nearest neighbour. A synchroniser pair stays together, and falling-edge flops still lead.
#
# The leaves follow a serpentine of vertical strips that starts at the die edge on the side of the chain's
# scan input port, at the port's end of the first strip, and runs across the die away from it. Up to run
# top-11 it ran along rows from the south-west corner, so that chains 0 and 1 began at the west port queues,
# about 450 um from their scan inputs on the north edge near the east corner: -99.8 ps of setup at SS from
# scan_in[0] to the first flop.
#
# Each chain of a clock domain with several chains then takes as its head the unit of the domain nearest its
# scan input port, wherever it was cut: the domain is cut into chains along rows from the south, so that the
# chains other than the northmost one have no flop near the ports. In run top-12, chain 0's first flop was
# 205 um from scan_in[0], and its routed input wire took 565 ps, -227.6 ps of setup at SS. The hop from the
# head to the rest of the chain is a flop-to-flop path with a whole cycle.
source flow/scripts/netlist.tcl
set block [ord::get_db_block]

proc scan_order_next {net} {
  set sinks {}
  foreach sink [scan_sinks $net] {
    if {[lindex $sink 0] ne "port" || [string match scan_out* [lindex $sink 1]]} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] != 1} {
    error "scan order: [$net getName] reaches [llength $sinks] scan inputs"
  }
  return [lindex $sinks 0]
}

proc scan_order_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set strip $::env(SCAN_STRIP)
set moved 0
# trace every chain's own segment first, so that heads can move between the chains of a domain
set traced {}
foreach {clock index} $::env(SCAN_CHAINS) {
  set in_port [$block findBTerm "scan_in\[$index\]"]

  # the chain's own segment as it stands
  set flops {}
  set sink [scan_order_next [$in_port getNet]]
  while {[lindex $sink 0] eq "flop"} {
    set flop [lindex $sink 1]
    lappend flops $flop
    set sink [scan_order_next [[$flop findITerm QN] getNet]]
  }
  if {![llength $flops]} continue
  # The chain starts again from its port's net, or from the output of the port's input buffer where that is
  # the net's only load, and not from the first flop's scan input: placement buffered the wire from the port
  # to the first flop of the chain as cut, and in the first tree stage of run top-13 the new head, 3.8 um
  # from scan_in[0], was fed from the end of that wire, about 200 um south and back (-282.2 ps). The
  # repeaters that then drive nothing are removed below.
  set head [$in_port getNet]
  set port_loads [lmap iterm [$head getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set head [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }
  if {[lindex $sink 0] eq "block"} {
    set tail [[lindex $sink 1] findITerm [lindex $sink 2]]
  } else {
    set tail [$block findBTerm [lindex $sink 1]]
  }

  # units: a synchroniser's first stage with the flop that follows it
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if {[string match *sync_stage1* [$flop getName]]} {
      set second [lindex $flops [expr {$position + 1}]]
      if {$second eq "" || $second ne [flop_fed_by $flop]} {
        error "scan order: [$flop getName] is not followed by its second stage"
      }
      lappend units [list $flop $second]
      incr position
    } else {
      lappend units [list $flop]
    }
  }
  dict set traced $index [dict create clock $clock head $head tail $tail units $units]
}

# heads: the unit nearest each chain's scan input among the rising-edge units of its domain not yet taken
set heads {}
foreach {clock index} $::env(SCAN_CHAINS) {
  if {![dict exists $traced $index]} continue
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set port [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set best ""
  set best_distance 1e12
  dict for {other chain} $traced {
    if {[dict get $chain clock] ne $clock} continue
    set position 0
    foreach unit [dict get $chain units] {
      set first [lindex $unit 0]
      if {![string match SDFL* [[$first getMaster] getName]]} {
        set distance [scan_order_distance $port [center $first]]
        if {$distance < $best_distance} {
          set best [list $other $position]
          set best_distance $distance
        }
      }
      incr position
    }
  }
  if {$best eq ""} continue
  lassign $best other position
  set units [dict get $traced $other units]
  set unit [lindex $units $position]
  dict set traced $other units [lreplace $units $position $position]
  dict set heads $index $unit
  puts [format "scan order: chain %d starts at %s, %.1f um from its scan input (was on chain %d)" $index \
    [[lindex $unit 0] getName] $best_distance $other]
}

foreach {clock index} $::env(SCAN_CHAINS) {
  if {![dict exists $traced $index]} continue
  set in_port [$block findBTerm "scan_in\[$index\]"]
  dict with traced $index {}

  # leaves, falling-edge ones first, then by location along a serpentine
  set leaves {}
  foreach unit $units {
    set first [lindex $unit 0]
    set leaf [[[$first findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $unit
  }
  set port_box [$in_port getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set die [$block getDieArea]
  set port_east [expr {$port_x > [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]}]
  set port_north [expr {$port_y > [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]}]
  set last_strip [expr {int([ord::dbu_to_microns [$die xMax]] / $strip)}]
  set keyed {}
  dict for {leaf members} $leaves {
    set falling [string match SDFL* [[[lindex $members 0 0] getMaster] getName]]
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      lassign [center [lindex $unit 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    # strips counted from the die edge on the port's side
    set column [expr {int($x / $strip)}]
    lappend keyed [list $falling [expr {$port_east ? $last_strip - $column : $column}] \
      [expr {$port_north ? -$y : $y}] $leaf]
  }
  # The direction alternates from strip to strip among the strips that hold leaves of the chain, so that the
  # first of them runs away from the port: counted over all strips, chains 0 to 2 began at the south end of
  # their first strip, 180 to 225 um from the port (a trial on top-12's first tree stage).
  set steps [lsort -integer -unique [lmap entry $keyed {lindex $entry 1}]]
  set keyed [lmap entry $keyed {
    set rank [lsearch -exact -integer -sorted $steps [lindex $entry 1]]
    lreplace $entry 1 2 $rank [expr {$rank % 2 ? -[lindex $entry 2] : [lindex $entry 2]}]
  }]
  set ordered [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]

  # flops of a leaf by nearest neighbour, from where the previous leaf ended
  set box [$in_port getBBox]
  set point [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set order {}
  if {[dict exists $heads $index]} {
    set unit [dict get $heads $index]
    lappend order $unit
    set point [center [lindex $unit end]]
  }
  foreach entry $ordered {
    set left [dict get $leaves [lindex $entry 3]]
    while {[llength $left]} {
      set best 0
      set best_distance 1e12
      for {set candidate 0} {$candidate < [llength $left]} {incr candidate} {
        set distance [scan_order_distance $point [center [lindex $left $candidate 0]]]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $unit
      set point [center [lindex $unit end]]
    }
  }

  # stitch again: each unit's first scan input on the previous unit's output, the tail on the last
  set net $head
  foreach unit $order {
    set input [[lindex $unit 0] findITerm SI]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      incr moved
    }
    set net [[[lindex $unit end] findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
  puts [format "scan order: chain %d, %d flops on %d leaves" $index [llength [concat {*}$order]] \
    [dict size $leaves]]
}

# buffers that fed only a scan input
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  incr total $removed
}
puts "scan order: $moved scan inputs stitched again, $total buffers left without a load removed"
