# the placed level and the flow's settings against the floorplan and scan targets
source flow/scripts/outline.tcl
source flow/scripts/netlist.tcl
set level $::env(FLOW_LEVEL)
set level_dir $::env(FLOW_DIR)
set misses 0

# A miss whose key stands in signoff/pending is printed as open and does not fail the check.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}
proc check {ok text {key ""}} {
  if {$ok} {
    puts "check: $text"
  } elseif {$key ne "" && "${::level}_$key" in $::pending} {
    puts "open: $text (signoff/pending: ${::level}_$key)"
  } else {
    puts "fail: $text"
    incr ::misses
  }
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc clean {name} {
  return [string map {\\ ""} $name]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $ax2 > $bx1 + 1e-6 && $ay1 < $by2 - 1e-6 && $ay2 > $by1 + 1e-6}]
}

# the specification's targets
set targets [dict create \
  rqb_bank {util 54 growth 10 top_layer M6 band_share 0.3333} \
  rqb_top {util 48 growth 10 top_layer M7 aspect 2.0 channel 12.0}]
set target [dict get $targets $level]

# settings
check [expr {$::env(FLOORPLAN_UTIL) == [dict get $target util]}] \
  "setting FLOORPLAN_UTIL $::env(FLOORPLAN_UTIL)% is the target [dict get $target util]%"
check [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]}] \
  "setting MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is the target [dict get $target top_layer]"

# the placed design, and its floorplan beside it
set placed $level_dir/3_place.odb
if {![file exists $placed]} {
  set placed $level_dir/3_1_global_place.odb
}
read_db $placed
set block [ord::get_db_block]

# starting utilisation, from the floorplan, over the core less macros, their halos and hard blockages
set halo $::env(MACRO_HALO)
proc free_core {block halo} {
  set core [$block getCoreArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lassign [box_um $core] cx1 cy1 cx2 cy2
    lappend keepouts [list [expr {max($cx1, $x1 - $halo)}] [expr {max($cy1, $y1 - $halo)}] \
      [expr {min($cx2, $x2 + $halo)}] [expr {min($cy2, $y2 + $halo)}]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
      lappend keepouts [box_um [$blockage getBBox]]
    }
  }
  return [list [expr {[um [$core dx]] * [um [$core dy]] - [union_area $keepouts]}] $keepouts]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $level_dir/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
lassign [free_core $floorplan $halo] free_area
set start_util [expr {100.0 * [cell_area $floorplan] / $free_area}]
check [expr {abs($start_util - [dict get $target util]) <= 1.0}] \
  [format "starting utilisation %.1f%% of %.0f um2 of free core is within 1 point of %d%%" \
    $start_util $free_area [dict get $target util]] starting_utilisation

set die [box_um [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign [free_core $block $halo] free_area keepouts
set placed_util [expr {100.0 * [cell_area $block] / $free_area}]
check [expr {$placed_util <= [dict get $target util] + [dict get $target growth]}] \
  [format "utilisation after placement %.1f%% (%s) is at most %d%%" $placed_util [file tail $placed] \
    [expr {[dict get $target util] + [dict get $target growth]}]]

# keep-outs: no standard cell in a macro halo, a hard blockage or outside the core
set core [box_um [$block getCoreArea]]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  lassign $core cx1 cy1 cx2 cy2
  if {$x1 < $cx1 - 1e-6 || $y1 < $cy1 - 1e-6 || $x2 > $cx2 + 1e-6 || $y2 > $cy2 + 1e-6} {
    lappend intruders [clean [$inst getName]]
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders [clean [$inst getName]]
      break
    }
  }
}
check [expr {![llength $intruders]}] \
  "no standard cell within ${halo} um of a macro, in a hard blockage or outside the core\
    ([llength $intruders] are: [lrange $intruders 0 4])"

# port sides and groups, in order along each side
proc side_of {bterm die} {
  lassign $die x1 y1 x2 y2
  set box [$bterm getBBox]
  lassign [box_um $box] bx1 by1 bx2 by2
  if {abs($bx2 - $x2) < 1e-3} {return east}
  if {abs($bx1 - $x1) < 1e-3} {return west}
  if {abs($by2 - $y2) < 1e-3} {return north}
  if {abs($by1 - $y1) < 1e-3} {return south}
  return inside
}
proc check_ports {block die side patterns} {
  set previous -1e9
  set order_ok 1
  set wrong {}
  set count 0
  foreach group $patterns {
    set low 1e9
    set high -1e9
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set member 0
      foreach pattern $group {
        if {[string match $pattern $name]} {
          set member 1
        }
      }
      if {!$member} continue
      incr count
      if {[side_of $bterm $die] ne $side} {
        lappend wrong $name
      }
      lassign [box_um [$bterm getBBox]] bx1 by1 bx2 by2
      set along [expr {$side in {east west} ? ($by1 + $by2) / 2 : ($bx1 + $bx2) / 2}]
      set low [expr {min($low, $along)}]
      set high [expr {max($high, $along)}]
    }
    if {$low < $previous} {
      set order_ok 0
    }
    set previous $high
  }
  check [expr {$count && ![llength $wrong]}] "$count ports on the $side edge ([llength $wrong] elsewhere: [lrange $wrong 0 4])"
  check $order_ok "ports on the $side edge grouped by interface, [llength $patterns] groups in order"
}

# routing layers: every signal pin at or below the level's top routing layer
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set highest [lsearch $layer_order $::env(MAX_ROUTING_LAYER)]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $highest} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {![llength $high_pins]}] \
  "signal pins at or below $::env(MAX_ROUTING_LAYER) ([llength $high_pins] above: [lrange $high_pins 0 4])"

# macros: orientation and arrangement
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$level eq "rqb_bank"} {
  check_ports $block $die south [list \
    {core_clk core_rst_n} \
    {wr_valid wr_pad wr_kind wr_slot* wr_ray*} \
    {credit_valid* ready_count0* ready_count1*} \
    {rd_req_valid rd_req_kind rd_req_count} \
    {rd_valid rd_kind rd_slot* rd_ray*} \
    {free_valid* free_kind* free_slot*} \
    {ring_clk ring_rst_n csr_in_valid csr_in_data* csr_in_ready csr_out_valid csr_out_data* csr_out_ready} \
    {scan_en scan_mode scan_in* scan_out*}]

  # ring 0 MY in the west column and ring 1 R0 in the east, half 0 over half 1, against the north edge,
  # every pin facing the channel between the columns
  set row_top [lindex $core 3]
  set arranged 1
  set notes {}
  foreach inst $macros {
    regexp {g_ring\[([0-9])\].*g_half\[([0-9])\]} [clean [$inst getName]] -> ring half
    dict set placement $ring $half [box_um [$inst getBBox]]
    set wanted [expr {$ring ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      set arranged 0
      lappend notes "[clean [$inst getName]] [$inst getOrient]"
    }
  }
  foreach ring {0 1} {
    lassign [dict get $placement $ring 0] x1 y1 x2 y2
    lassign [dict get $placement $ring 1] lx1 ly1 lx2 ly2
    if {abs($y2 - $row_top) > 0.05 || $ly2 > $y1 || abs($lx1 - $x1) > 0.01} {
      set arranged 0
      lappend notes "ring $ring stack"
    }
  }
  set channel [expr {[lindex [dict get $placement 1 0] 0] - [lindex [dict get $placement 0 0] 2]}]
  if {$channel < $::env(MACRO_CHANNEL) - 0.06} {
    set arranged 0
  }
  check [expr {[llength $macros] == 4 && $arranged}] [format "4 macros in two stacks against the north edge,\
    ring 0 MY and ring 1 R0, pin channel %.2f um (setting %s) %s" $channel $::env(MACRO_CHANNEL) $notes]

  # the top's M6 bands: a third of the core height, free of the bank's supply shapes
  set m6_bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend m6_bands [box_um $box]
    }
  }
  set band_height 0.0
  foreach band $m6_bands {
    set band_height [expr {$band_height + [lindex $band 3] - [lindex $band 1]}]
  }
  set share [expr {$band_height / ([lindex $core 3] - [lindex $core 1])}]
  check [expr {abs($share - [dict get $target band_share]) <= 0.03}] \
    [format "M6 bands cover %.1f%% of the core height in %d bands, target a third" [expr {100 * $share}] \
      [llength $m6_bands]]
  set crossing 0
  set pin_layers {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
        foreach band $m6_bands {
          incr crossing [overlaps [box_um $wire] $band]
        }
      }
    }
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check [expr {!$crossing && [dict keys $pin_layers] eq "M6"}] \
    "supply pins on [dict keys $pin_layers] only, $crossing M6 supply shapes in a band"
}

if {$level eq "rqb_top"} {
  check_ports $block $die south [list \
    {q0_query_valid q0_query_data* q0_credit_valid q0_credit_slot* q0_result_valid q0_result_data*} \
    {q1_query_valid q1_query_data* q1_credit_valid q1_credit_slot* q1_result_valid q1_result_data*} \
    {q2_query_valid q2_query_data* q2_credit_valid q2_credit_slot* q2_result_valid q2_result_data*} \
    {q3_query_valid q3_query_data* q3_credit_valid q3_credit_slot* q3_result_valid q3_result_data*}]
  check_ports $block $die east [list {trv0_result_*} {trv1_result_*} {trv0_ray_data*} \
    {trv1_ray_valid trv0_ray_ready trv1_ray_ready trv0_ray_valid} {trv1_ray_data*}]
  check_ports $block $die north [list {scan_en scan_mode scan_in*} {csr_in_*} {core_rst_n core_clk} \
    {ring_clk ring_rst_n} {csr_out_*} {scan_out*}]

  # outline: 2:1, the four banks in one row against the north edge, ports facing the logic strip
  set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
  check [expr {abs($aspect - [dict get $target aspect]) < 0.01}] [format "outline %.2f x %.2f um, aspect %.3f" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect]
  set notes {}
  set boxes {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    set box [box_um [$inst getBBox]]
    dict set boxes $name $box
    if {[$inst getOrient] ne "R0" || abs([lindex $box 3] - [lindex $core 3]) > 0.05} {
      lappend notes "$name [$inst getOrient]"
    }
  }
  set channels {}
  foreach west {u_bank0 u_bank1 u_bank2} east {u_bank1 u_bank2 u_bank3} {
    set gap [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    lappend channels [format %.2f $gap]
    if {$gap <= 0} {
      lappend notes "$west and $east out of order"
    }
  }
  check [expr {![llength $notes]}] "banks u_bank0 to u_bank3 west to east in one row on the north edge, R0 $notes"
  check [expr {[tcl::mathfunc::max {*}$channels] <= [dict get $target channel]}] \
    "channels between the banks $channels um, at most [format %.0f [dict get $target channel]] um"

  # table: sixteen macros in one row on the south edge, in pairs MY then R0 with their pins facing
  set row {}
  set south 1
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend row [list $x1 [$inst getOrient]]
    if {$y1 > [lindex $core 1] + 2 * $halo + 0.1} {
      set south 0
    }
  }
  set orientations [lmap place [lsort -real -index 0 $row] {lindex $place 1}]
  set paired [expr {[llength $row] == 16}]
  foreach {first second} $orientations {
    if {$first ne "MY" || $second ne "R0"} {
      set paired 0
    }
  }
  check [expr {$paired && $south}] "table macros in one row of [llength $row] on the south edge, in pairs MY R0"

  # M8 and M9 carry power
  set power_layers {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set power_layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  check [expr {"M8" in [dict keys $power_layers] && "M9" in [dict keys $power_layers]}] \
    "supply grid on [lsort [dict keys $power_layers]]"
  set pin_layers {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers $net [[$box getTechLayer] getName] 1
      }
    }
  }
  set supply_pins [lmap net {VDD VSS} {expr {[dict exists $pin_layers $net] ? \
    "$net [lsort [dict keys [dict get $pin_layers $net]]]" : "$net none"}}]
  check [expr {[dict exists $pin_layers VDD M9] && [dict exists $pin_layers VSS M9]}] \
    "supply pins on M9 for chip integration: [join $supply_pins {, }]"
}

# threshold voltage mix: SLVT on at most a quarter of the standard cells, taps aside
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cell_count
  if {[string match *_SL $master]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / max(1, $cell_count)}]
check [expr {$cell_count && $slvt_share <= 25.0}] \
  [format "SLVT on %d of %d cells (%.1f%%), at most 25%%" $slvt_count $cell_count $slvt_share]

# scan chains, traced from each scan input
set domain_of {}
foreach {clock index} $::env(SCAN_CHAINS) {
  dict set domain_of $index $clock
}
set on_chain {}
dict for {index clock} $domain_of {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set blocks {}
  set faults {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set sinks [lmap sink [scan_sinks $net] {
      expr {[lindex $sink 0] eq "port" && [lindex $sink 1] ne "scan_out\[$index\]" ? [continue] : $sink}
    }]
    if {[llength $sinks] != 1} {
      lappend faults "[llength $sinks] scan sinks after [llength $flops] flops"
      break
    }
    lassign [lindex $sinks 0] kind object pin
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "block"} {
      lappend blocks [$object getName]
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    } else {
      set name [clean [$object getName]]
      if {[dict exists $on_chain $name]} {
        lappend faults "$name twice"
        break
      }
      dict set on_chain $name $index
      set clock_pin [clock_port [$object findITerm CLK]]
      if {$clock_pin ne $clock} {
        lappend faults "$name on $clock_pin"
      }
      set last [lindex $flops end]
      if {[string match *sync_stage1* $last]} {
        set prefix [string range $last 0 [expr {[string first sync_stage1 $last] - 1}]]
        if {![string match $prefix* $name]} {
          lappend faults "$last is followed by $name"
        }
      }
      lappend flops $name
      set net [[$object findITerm QN] getNet]
    }
  }
  if {[string match *sync_stage1* [lindex $flops end]]} {
    lappend faults "ends on [lindex $flops end]"
  }
  if {$blocks ne $::env(SCAN_BLOCKS)} {
    lappend faults "runs through blocks {$blocks}, not {$::env(SCAN_BLOCKS)}"
  }
  dict set chain_length $index [llength $flops]
  check [expr {$ended && ![llength $faults]}] \
    "scan chain $index on $clock: [llength $flops] flops[expr {[llength $blocks] ? " and $blocks" : ""}] to\
      scan_out\[$index\] [lrange $faults 0 4]"
}
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [clean [$inst getName]]]} {
    lappend unchained [clean [$inst getName]]
  }
}
check [expr {![llength $unchained]}] \
  "every scan flop is on a chain ([dict size $on_chain] on chains, [llength $unchained] off: [lrange $unchained 0 4])"
set core_lengths {}
dict for {index length} $chain_length {
  if {[dict get $domain_of $index] eq "core_clk"} {
    lappend core_lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check [expr {$spread <= 2}] "core_clk chains balanced within two flops: $core_lengths"

if {$misses} {
  puts "fail: $level floorplan check, $misses misses"
  exit 1
}
puts "check: $level floorplan check passed"
