source flow/scripts/load.tcl
source flow/scripts/outline.tcl
source flow/scripts/pins.tcl
load_netlist
set block [ord::get_db_block]

source flow/scripts/scan_swap.tcl

# macros by ring and half
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_ring\[([0-9])\].*g_half\[([0-9])\]} [string map {\\ ""} [$inst getName]] -> ring half]} {
    error "floorplan: macro [$inst getName] belongs to no ring half"
  }
  dict set macros $ring $half $inst
}
set master [[dict get $macros 0 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set site_width 0.054
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# macros: ring 0 in the west column (MY) and ring 1 in the east column (R0), half 0 over half 1, every pin
# facing the one channel between the columns. Each ray bit then meets all four macros in the channel, so
# the write fan-out and the read select stay local, and the channel opens south toward the ports.
set column_offset [round_up [expr {$macro_width + $channel}] $site_width]
set stack_step [expr {ceil(($macro_height + 2 * $halo) / 0.048 - 1e-9) * 0.048}]
set places {}
foreach ring {0 1} orientation {MY R0} {
  foreach half {0 1} {
    dict set places $ring $half [list [expr {$ring * $column_offset}] [expr {$half * $stack_step}] $orientation]
  }
}
set row_width [round_up [expr {$column_offset + $macro_width}] $site_width]
set stack_height [expr {$stack_step + $macro_height}]

# outline
# The bank is a slicing floorplan of two blocks stacked vertically: the hard macro block over the soft
# logic. By the shape functions of "Floorplanning Algorithms: Floorplan Sizing and Cluster Growth" (3.5.1
# Floorplan Sizing), the macro block is a hard block of one shape and the soft block keeps its area at any
# width, so the bank's shape function is every width from the macro block's upward at one area. The
# narrowest point, the macro block itself, gives the least wire between the channel and the ports; the
# height is then the one that holds the cells at the target utilisation, with the channel counted as
# free area. The ports stand on the south edge under the logic.
set std_area [cell_area $block]
set blocked {}
dict for {ring halves} $places {
  dict for {half place} $halves {
    lassign $place x y
    lappend blocked [list [expr {max(0, $x - $halo)}] [expr {-$y - $macro_height - $halo}] \
      [expr {min($row_width, $x + $macro_width + $halo)}] [expr {min(0, -$y + $halo)}]]
  }
}
set blocked_area [union_area $blocked]
set util [expr {$::env(FLOORPLAN_UTIL) / 100.0}]
set core_area [expr {$blocked_area + $std_area / $util}]
# Two rows a step keep the outer rails alike. The core stands 0.54 um inside the die on every side, so that
# the outer rails keep their vias and the rails make no supply pins at the edges.
set row_step 0.54
set margin 0.54
set core_width $row_width
set core_height [expr {max($core_area / $core_width, $stack_height + $halo + 8 * 0.27)}]
set height [expr {round(($core_height + 2 * $margin) / $row_step) * $row_step}]
set core_height [expr {$height - 2 * $margin}]
set width [expr {$core_width + 2 * $margin}]
set start_util [expr {100 * $std_area / ($core_width * $core_height - $blocked_area)}]
puts [format "outline: cells %.1f um2 at %.0f%% need %.1f um2, macros and halos %.1f um2" \
  $std_area $::env(FLOORPLAN_UTIL) [expr {$std_area / $util}] $blocked_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, macro block %.3f x %.3f um" $width $height \
  $core_width $core_height $row_width $stack_height]
puts [format "outline: starting utilisation %.1f%% of the core less macros and halos" $start_util]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macro block in the north of the core, half 0 on top, on the M4 pin grid
set top_y [expr {floor(($height - $margin - $macro_height) / 0.048 + 1e-9) * 0.048}]
dict for {ring halves} $macros {
  dict for {half inst} $halves {
    lassign [dict get $places $ring $half] x y orientation
    place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$top_y - $y}]] \
      -orientation $orientation
  }
}

# ports on the south edge, grouped by interface from west to east
set port_groups [list \
  {core_clk core_rst_n} \
  {wr_valid wr_pad wr_kind wr_slot* wr_ray*} \
  {credit_valid* ready_count0* ready_count1*} \
  {rd_req_valid rd_req_kind rd_req_count} \
  {rd_valid rd_kind rd_slot* rd_ray*} \
  {free_valid* free_kind* free_slot*} \
  {ring_clk ring_rst_n csr_in_valid csr_in_data* csr_in_ready csr_out_valid csr_out_data* csr_out_ready} \
  {scan_en scan_mode scan_in* scan_out*}]
# M3 keeps the ports clear of the M5 supply straps.
set port_count [place_edge_pins $block south $port_groups {M3} $margin [expr {$width - $margin}]]
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
if {$port_count != [llength $signal_ports]} {
  error "floorplan: $port_count of [llength $signal_ports] ports are in a group"
}

# tap cells, clear of the macros by their halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# power grid and the top's M6 bands
source flow/scripts/pdn_rqb_bank.tcl

# routing blockages in the bands
set m6 [[ord::get_db_tech] findLayer M6]
set band_count 0
foreach band $m6_bands {
  lassign $band y1 y2
  odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu $y1] [ord::microns_to_dbu $width] \
    [ord::microns_to_dbu $y2]
  incr band_count
}
puts [format "M6 bands: %d, %.2f um of every %.2f um kept for the top" $band_count $m6_band_height $m6_band_period]

write_db $level_dir/2_floorplan.odb
