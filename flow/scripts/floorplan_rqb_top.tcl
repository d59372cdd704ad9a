source flow/scripts/load.tcl
source flow/scripts/outline.tcl
source flow/scripts/pins.tcl
load_netlist
set block [ord::get_db_block]

source flow/scripts/scan_swap.tcl

# banks and table macros
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "rqb_bank"} {
    dict set banks [string index [$inst getName] end] $inst
  } elseif {[regexp {g_table_ring\[([0-9])\].*g_table_lane\[([0-9])\]} [string map {\\ ""} [$inst getName]] \
      -> ring lane]} {
    dict set tables [expr {$ring / 2}] [expr {2 * ($ring % 2) + $lane}] $inst
  } else {
    error "floorplan: macro [$inst getName] has no place in the floorplan"
  }
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set table_master [[dict get $tables 0 0] getMaster]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set site_width 0.054
set margin 0.54
set halo $::env(MACRO_HALO)
set aspect $::env(FLOORPLAN_ASPECT)
set bank_channel $::env(BANK_CHANNEL)
set table_channel $::env(TABLE_CHANNEL)

# Layout for a die height: the four banks in one row along the north edge, their port edges facing the
# logic strip below, with plain channels between them and the lane column east of them; the table in one
# row along the south edge, east of the quadrant ports. Each pair of table macros faces its pins into a
# channel between them. Returns the macro places and the area they leave to the cells.
proc layout {height} {
  global aspect margin bank_width bank_height table_width table_height bank_channel table_channel halo \
    site_width
  set width [expr {$aspect * $height}]
  set places {}
  set bank_y [expr {floor(($height - $margin - $bank_height) / 0.048 + 1e-9) * 0.048}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$margin + $bank * ($bank_width + $bank_channel)}]
    set x [expr {ceil($x / $site_width - 1e-9) * $site_width}]
    dict set places bank $bank [list $x $bank_y R0]
  }
  set row_east [expr {[lindex [dict get $places bank 3] 0] + $bank_width}]

  set pair_width [expr {2 * $table_width + $table_channel}]
  set table_row [expr {8 * $pair_width + 7 * 2 * $halo}]
  set x [expr {$width - $margin - $::env(TABLE_EAST_GAP) - $table_row}]
  set table_y [expr {ceil(($margin + $halo) / 0.048 - 1e-9) * 0.048}]
  foreach bank {0 1 2 3} {
    foreach pair {0 1} {
      foreach slot [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] orientation {MY R0} {
        set x [expr {ceil($x / $site_width - 1e-9) * $site_width}]
        dict set places table $bank $slot [list $x $table_y $orientation]
        set x [expr {$x + $table_width + ($orientation eq "MY" ? $table_channel : 2 * $halo)}]
      }
    }
  }

  set keepouts {}
  set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  foreach bank {0 1 2 3} {
    lassign [dict get $places bank $bank] x y
    lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $bank_width + $halo}] \
      [expr {$y + $bank_height + $halo}]]
    # the channel east of a bank is plain: wires only
    if {$bank < 3} {
      lappend keepouts [list [expr {$x + $bank_width}] [expr {$y - $halo}] \
        [lindex [dict get $places bank [expr {$bank + 1}]] 0] [lindex $core 3]]
    }
  }
  dict for {bank slots} [dict get $places table] {
    dict for {slot place} $slots {
      lassign $place x y
      lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $table_width + $halo}] \
        [expr {$y + $table_height + $halo}]]
    }
  }
  set clipped {}
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    lappend clipped [list [expr {max($x1, [lindex $core 0])}] [expr {max($y1, [lindex $core 1])}] \
      [expr {min($x2, [lindex $core 2])}] [expr {min($y2, [lindex $core 3])}]]
  }
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  return [list $places [expr {$core_area - [union_area $clipped]}] [expr {$width - $margin - $row_east}] \
    [expr {$bank_y - $halo - $margin}]]
}

# outline
# The top is a slicing floorplan: the bank row over the logic strip, and the lane column beside the row.
# By the shape functions of "Floorplanning Algorithms: Floorplan Sizing and Cluster Growth" (3.5.1 Floorplan
# Sizing), the banks and the table are hard blocks of one shape and the top's own logic a soft block, so
# with the outline held at 2:1 the free area grows with the height alone; the height is the one that
# leaves the cells at the target utilisation. The plain channels and all halos are no free area.
set std_area [cell_area $block]
set util [expr {$::env(FLOORPLAN_UTIL) / 100.0}]
set needed [expr {$std_area / $util}]
set height [expr {$bank_height + $table_height + 20}]
for {set step 0} {$step < 30} {incr step} {
  lassign [layout $height] places free
  set height [expr {$height + ($needed - $free) / (2 * $aspect * $height)}]
}
set height [round_up $height 0.27]
set width [expr {$aspect * $height}]
lassign [layout $height] places free lane_column strip
puts [format "outline: cells %.1f um2 at %.0f%% need %.1f um2 of free core" $std_area $::env(FLOORPLAN_UTIL) $needed]
puts [format "outline: die %.3f x %.3f um, free core %.1f um2 (%.1f%%), bank %.3f x %.3f um" \
  $width $height $free [expr {100 * $std_area / $free}] $bank_width $bank_height]
puts [format "outline: bank channels %.3f um, lane column %.3f um, logic strip %.3f um" \
  $bank_channel $lane_column $strip]
if {$bank_channel > 12.0 || $bank_channel < 2 * $halo + 1.08} {
  error "floorplan: bank channels of $bank_channel um are outside 12 um and the halos"
}
if {$lane_column < 0 || $strip < $table_height + 2 * $halo} {
  error "floorplan: the bank row leaves no lane column or too short a strip for the table"
}

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# banks and table stacks
dict for {bank inst} $banks {
  lassign [dict get $places bank $bank] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
dict for {bank slots} $tables {
  dict for {slot inst} $slots {
    lassign [dict get $places table $bank $slot] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

# ports
# Quadrant links on the south edge west of the table, traversal on the east edge with the results at the
# table's end and the rays beside the lane column, and the register ring, clocks, resets and scan on the
# north edge over the lane column.
set table_west [expr {[lindex [dict get $places table 0 0] 0] - $halo}]
set quadrant_groups {}
foreach quadrant {0 1 2 3} {
  lappend quadrant_groups [list q${quadrant}_query_valid q${quadrant}_query_data* q${quadrant}_credit_valid \
    q${quadrant}_credit_slot* q${quadrant}_result_valid q${quadrant}_result_data*]
}
place_edge_pins $block south $quadrant_groups {M5 M7} [expr {$margin + 2}] [expr {$table_west - 2}]
# A ray's valid on one lane depends on the other lane's ready in the same cycle, so each ready stands
# beside the other lane's valid.
set lane_groups [list {trv0_result_valid trv0_result_ready trv0_result_data*} \
  {trv1_result_valid trv1_result_ready trv1_result_data*} {trv0_ray_data*} \
  {trv1_ray_valid trv0_ray_ready trv1_ray_ready trv0_ray_valid} {trv1_ray_data*}]
place_edge_pins $block east $lane_groups {M4 M6} $margin [expr {$height - $margin}]
set north_groups [list {scan_en scan_mode scan_in*} {csr_in_valid csr_in_data* csr_in_ready} \
  {core_rst_n core_clk} {ring_clk ring_rst_n} {csr_out_valid csr_out_data* csr_out_ready} {scan_out*}]
place_edge_pins $block north $north_groups {M5 M7} [expr {$width - $margin - $lane_column + 2}] \
  [expr {$width - $margin - 2}]

# plain channels between the banks
# Each channel gets a hard blockage from the strip to the north edge, and the rows there are cut away
# before the taps go in, so that it holds neither cells nor taps.
set dbu [ord::microns_to_dbu 1.0]
set channel_y1 [expr {[lindex [dict get $places bank 0] 1] - $halo}]
set channel_y2 [expr {$height - $margin}]
foreach bank {0 1 2} {
  set x1 [expr {[lindex [dict get $places bank $bank] 0] + $bank_width}]
  set x2 [lindex [dict get $places bank [expr {$bank + 1}]] 0]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $channel_y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $channel_y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $channel_y1 * $dbu + 1} continue
    if {[$box xMax] <= $x1 * $dbu || [$box xMin] >= $x2 * $dbu} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set cut_left [expr {$left + int(floor(($x1 * $dbu - $left) / double($step))) * $step}]
    set cut_right [expr {$left + int(ceil(($x2 * $dbu - $left) / double($step))) * $step}]
    if {$cut_left > $left} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL \
        [expr {($cut_left - $left) / $step}] $step
    }
    if {$cut_right < $right} {
      odb::dbRow_create $block ${name}_east $site $cut_right $y $orient HORIZONTAL \
        [expr {($right - $cut_right) / $step}] $step
    }
  }
}

# tap cells, clear of the macros by their halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# lighter patches south of the bank boundaries
# Every top route up to top-10 left most of its violations in one patch of the logic strip, south of the
# first two banks, where the crossbar's write selection sits with the port queues (run top-10: 604 of 706).
# A partial blockage there holds the placer to a share of its density, so that the patch keeps fewer pins
# and local nets; the routing layers above it are not touched. With that patch alone the crowding moved to
# the next boundary, between the second bank's read pins and the third bank's write pins (run top-11: 376
# of 516), so each boundary between two banks gets one. They are made after the taps, which stay.
# PATCH_BLOCKAGE holds x1 y1 x2 y2 in um and the density allowed in %, five numbers a patch. A patch under
# the bank row ends at the strip's north edge; one east of the row, in the lane column, is taken as given.
set row_east [expr {[lindex [dict get $places bank 3] 0] + $bank_width + $halo}]
if {[info exists ::env(PATCH_BLOCKAGE)] && $::env(PATCH_BLOCKAGE) ne ""} {
  if {[llength $::env(PATCH_BLOCKAGE)] % 5} {
    error "floorplan: PATCH_BLOCKAGE needs five numbers a patch, has [llength $::env(PATCH_BLOCKAGE)]"
  }
  foreach {x1 y1 x2 y2 max_density} $::env(PATCH_BLOCKAGE) {
    if {$x1 < $row_east} {
      set y2 [expr {min($y2, $channel_y1)}]
    }
    if {$y2 <= $y1 || $x2 <= $x1} {
      error "floorplan: patch $x1 $y1 $x2 $y2 is empty"
    }
    set patch [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $patch setMaxDensity $max_density
    puts [format "floorplan: partial blockage x %.2f to %.2f, y %.2f to %.2f um at %.0f%%" $x1 $x2 $y1 $y2 \
      $max_density]
  }
}

source flow/scripts/pdn_rqb_top.tcl

write_db $level_dir/2_floorplan.odb
