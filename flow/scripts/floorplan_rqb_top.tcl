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
set east_column $::env(EAST_COLUMN)
set aspect $::env(FLOORPLAN_ASPECT)

# Layout for a die height: banks in the corners of the core around the central column, the east column
# beside the east banks, and the table's four stacks in the column, two back-to-back pairs with their pins
# toward the logic between them. Returns the macro places and the area they keep from the cells.
proc layout {height} {
  global aspect margin bank_width bank_height table_width table_height east_column halo site_width
  set width [expr {$aspect * $height}]
  set places {}
  set east_x [expr {$width - $margin - $east_column - $bank_width}]
  set north_y [expr {floor(($height - $margin - $bank_height) / 0.048 + 1e-9) * 0.048}]
  dict set places bank 0 [list $margin $north_y R0]
  dict set places bank 1 [list $east_x $north_y MY]
  dict set places bank 2 [list $margin $margin MX]
  dict set places bank 3 [list $east_x $margin R180]

  set column_x [expr {$margin + $bank_width}]
  set column_width [expr {$east_x - $column_x}]
  set strip [expr {($column_width - 4 * $table_width) / 3}]
  set stack_y [expr {floor(($height / 2 - 2 * $table_height) / 0.048) * 0.048}]
  set x [expr {$column_x + $strip}]
  foreach bank {0 2 1 3} orientation {R0 MY R0 MY} {
    set x [expr {ceil($x / $site_width - 1e-9) * $site_width}]
    foreach slot {0 1 2 3} {
      dict set places table $bank $slot [list $x [expr {$stack_y + $slot * $table_height}] $orientation]
    }
    set x [expr {$x + $table_width + ($orientation eq "MY" ? $strip : 0)}]
  }

  set keepouts {}
  set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  foreach bank {0 1 2 3} {
    lassign [dict get $places bank $bank] x y
    lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $bank_width + $halo}] \
      [expr {$y + $bank_height + $halo}]]
  }
  dict for {bank slots} [dict get $places table] {
    dict for {slot place} $slots {
      lassign $place x y
      lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $table_width + $halo}] \
        [expr {$y + $table_height + $halo}]]
    }
  }
  # the row channel between the banks of a column is plain: wires only
  set south_top [expr {$margin + $bank_height}]
  foreach x [list $margin $east_x] {
    lappend keepouts [list $x $south_top [expr {$x + $bank_width}] $north_y]
  }
  set clipped {}
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    lappend clipped [list [expr {max($x1, [lindex $core 0])}] [expr {max($y1, [lindex $core 1])}] \
      [expr {min($x2, [lindex $core 2])}] [expr {min($y2, [lindex $core 3])}]]
  }
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  return [list $places [expr {$core_area - [union_area $clipped]}] $column_width $strip]
}

# outline
# The top is a slicing floorplan: a west column of two banks, the central column, an east column of two
# banks, and the lane column. By the shape functions of "Floorplanning Algorithms: Floorplan Sizing and
# Cluster Growth" (3.5.1 Floorplan Sizing), the banks are hard blocks of one shape and the top's own logic
# a soft block, so with the outline held at 2:1 the free area grows with the height alone; the height is
# the one that leaves the cells at the target utilisation.
# The plain row channels and all halos are no free area.
set std_area [cell_area $block]
set util [expr {$::env(FLOORPLAN_UTIL) / 100.0}]
set needed [expr {$std_area / $util}]
set height [expr {2 * $bank_height + 10}]
for {set step 0} {$step < 20} {incr step} {
  lassign [layout $height] places free
  set height [expr {$height + ($needed - $free) / (2 * $aspect * $height)}]
}
set height [round_up $height 0.27]
set width [expr {$aspect * $height}]
lassign [layout $height] places free column_width strip
set channel [expr {[lindex [dict get $places bank 0] 1] - $margin - $bank_height}]
puts [format "outline: cells %.1f um2 at %.0f%% need %.1f um2 of free core" $std_area $::env(FLOORPLAN_UTIL) $needed]
puts [format "outline: die %.3f x %.3f um, free core %.1f um2 (%.1f%%), bank %.3f x %.3f um" \
  $width $height $free [expr {100 * $std_area / $free}] $bank_width $bank_height]
puts [format "outline: row channel %.3f um, central column %.3f um, table strips %.3f um, east column %.3f um" \
  $channel $column_width $strip $east_column]
if {$channel > 12.0 || $channel < 2 * $halo + 1.08} {
  error "floorplan: the row channel of [format %.2f $channel] um is outside 12 um and the halos; the bank height\
    sets it"
}
if {$strip < $::env(TABLE_CHANNEL)} {
  error "floorplan: table strips of [format %.2f $strip] um are narrower than TABLE_CHANNEL"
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
# Quadrant links on the south edge at the foot of the central column, traversal on the east edge, lane 0
# beside the north banks, and the register ring, clocks, resets and scan on the north edge at the head of
# the column.
set column_center [expr {$margin + $bank_width + $column_width / 2}]
set quadrant_groups {}
foreach quadrant {0 1 2 3} {
  lappend quadrant_groups [list q${quadrant}_query_valid q${quadrant}_query_data* q${quadrant}_credit_valid \
    q${quadrant}_credit_slot* q${quadrant}_result_valid q${quadrant}_result_data*]
}
set south_span [expr {max($column_width - 2 * $halo, $::env(SOUTH_PIN_PITCH) * 1800)}]
place_edge_pins $block south $quadrant_groups {M5 M7} [expr {$column_center - $south_span / 2}] \
  [expr {$column_center + $south_span / 2}]
# A ray's valid on one lane depends on the other lane's ready in the same cycle, so the four handshake
# pins stand together in the middle of the edge.
set lane_groups [list {trv1_ray_data*} {trv1_result_valid trv1_result_ready trv1_result_data*} \
  {trv1_ray_valid trv1_ray_ready trv0_ray_ready trv0_ray_valid} \
  {trv0_result_valid trv0_result_ready trv0_result_data*} {trv0_ray_data*}]
place_edge_pins $block east $lane_groups {M4 M6} $margin [expr {$height - $margin}]
set north_groups [list {scan_en scan_mode scan_in*} {csr_in_valid csr_in_data* csr_in_ready} \
  {core_rst_n core_clk} {ring_clk ring_rst_n} {csr_out_valid csr_out_data* csr_out_ready} {scan_out*}]
place_edge_pins $block north $north_groups {M5 M7} [expr {$column_center - 8}] [expr {$column_center + 8}]

# plain row channel
# Each stretch between two banks gets a hard blockage, and the rows there are cut away before the taps
# go in, so that the stretch holds neither cells nor taps.
set core_x1 $margin
set core_x2 [expr {$width - $margin}]
set channel_y1 [expr {$margin + floor(($bank_height + $halo) / 0.27) * 0.27}]
set channel_y2 [expr {$margin + ceil(([lindex [dict get $places bank 0] 1] - $halo - $margin) / 0.27) * 0.27}]
set dbu [ord::microns_to_dbu 1.0]
foreach bank {0 1} {
  set x1 [expr {max($core_x1, [lindex [dict get $places bank $bank] 0] - $halo)}]
  set x2 [expr {min($core_x2, [lindex [dict get $places bank $bank] 0] + $bank_width + $halo)}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $channel_y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $channel_y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_y1 * $dbu - 1 || [$box yMax] > $channel_y2 * $dbu + 1} continue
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

source flow/scripts/pdn_rqb_top.tcl

write_db $level_dir/2_floorplan.odb
