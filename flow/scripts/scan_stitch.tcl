# scan chains stitched by location
# Each scan flop is sorted into its clock domain by tracing its clock pin back through clock gates to a port.
# A synchroniser's first stage is stitched together with the flop that it feeds, so no chain ends on it and
# its output reaches only the second stage. Each domain is cut into its chains along a serpentine over the
# placed flops, south to north.
set block [ord::get_db_block]
source flow/scripts/netlist.tcl

# scan flops and their domains
set domains {}
set paired {}
set stage_one {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match *sync_stage1* [$inst getName]]} {
    set second [flop_fed_by $inst]
    set prefix [string range [$inst getName] 0 [expr {[string first sync_stage1 [$inst getName]] - 1}]]
    if {$second eq "" || ![string match $prefix* [$second getName]]} {
      error "scan stitch: synchroniser stage [$inst getName] feeds no second stage"
    }
    dict set paired [$second getName] 1
    lappend stage_one [list $inst $second]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [dict exists $paired [$inst getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  set unit [list $inst]
  foreach pair $stage_one {
    if {[lindex $pair 0] eq $inst} {
      set unit $pair
    }
  }
  lassign [center $inst] x y
  dict lappend domains $clock [list [string match SDFL* $master] $x $y $unit]
}

# chains per domain
set strip $::env(SCAN_STRIP)
set chains {}
foreach {clock index} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $index
}
set stitched 0
dict for {clock indices} $chains {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set keyed {}
  foreach entry [dict get $domains $clock] {
    lassign $entry falling x y unit
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $falling $row $along $unit]
  }
  # falling-edge flops lead, so that each shift passes one bit a cycle
  set ordered [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
  # cut by flop count, so that a synchroniser pair moves a cut by one flop at most
  set count [llength $indices]
  set total 0
  foreach entry $ordered {
    incr total [llength [lindex $entry 3]]
  }
  set done 0
  foreach index $indices {
    dict set chain_flops $index {}
    dict set chain_clock $index $clock
  }
  foreach entry $ordered {
    set unit [lindex $entry 3]
    set index [lindex $indices [expr {min($count - 1, int(($done + [llength $unit] / 2.0) * $count / $total))}]]
    dict lappend chain_flops $index {*}$unit
    incr done [llength $unit]
  }
}
foreach {clock index} $::env(SCAN_CHAINS) {
  set flops [dict get $chain_flops $index]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # chains of the hardened blocks follow the level's own segment
  foreach name $::env(SCAN_BLOCKS) {
    set inst [$block findInst $name]
    set block_in [$inst findITerm "scan_in\[$index\]"]
    $block_in disconnect
    $block_in connect $net
    set block_out [$inst findITerm "scan_out\[$index\]"]
    set net [$block_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out_$index"]
      $block_out connect $net
    }
  }

  # The RTL ties each scan output low through a buffer. Left behind, the buffer's net would keep the port's
  # name in a written netlist and give the port a second driver, so the buffer and its net go.
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  while {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set drivers [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength $drivers] != 1 || [sequential $drivers]} break
    set driver [lindex $drivers 0]
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  set last [lindex $flops end]
  puts [format "scan chain %d on %s: %d flops, %s to %s, then %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [$last getName] [expr {[llength $::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : "the port"}]]
  incr stitched [llength $flops]
}

# plain ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan stitch: $stitched flops on [expr {[llength $::env(SCAN_CHAINS)] / 2}] chains"
