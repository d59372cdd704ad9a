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

# macro row, west to east: ring 0 half 0 (MY), channel, ring 0 half 1 (R0), then ring 1 alike.
# Each ring's halves face their pins into the shared channel; the two pairs stand back to back.
set half_offset [round_up [expr {$macro_width + $channel}] $site_width]
set pair_width [round_up [expr {$half_offset + $macro_width}] $site_width]
set row_x {}
foreach ring {0 1} {
  set pair_x [expr {$ring * $pair_width}]
  dict set row_x $ring 0 [list $pair_x MY]
  dict set row_x $ring 1 [list [expr {$pair_x + $half_offset}] R0]
}
set row_width [expr {2 * $pair_width}]

# outline
# The bank is a slicing floorplan of two blocks stacked vertically: the hard macro row over the soft logic.
# By the shape functions of "Floorplanning Algorithms: Floorplan Sizing and Cluster Growth" (3.5.1 Floorplan
# Sizing), the soft block keeps its area at any width, so the bank's shape function is every width from the
# macro row's upward at one area.
# Tracing back from the top's 2:1 outline sets the height (FLOORPLAN_HEIGHT); the width is the larger of
# the area's and the macro row's with its port strip. In the second case the bank is larger than its
# cells need and starts below the target utilisation.
set std_area [cell_area $block]
set blocked {}
dict for {ring halves} $row_x {
  dict for {half place} $halves {
    set x [lindex $place 0]
    lappend blocked [list [expr {max(0, $x - $halo)}] [expr {-$macro_height - $halo}] \
      [expr {$x + $macro_width + $halo}] 0]
  }
}
set blocked_area [union_area $blocked]
set util [expr {$::env(FLOORPLAN_UTIL) / 100.0}]
set core_area [expr {$blocked_area + $std_area / $util}]
set row_step 2.16
# The core stands 0.54 um inside the die on every side, so that the outer rails keep their vias and the
# rails make no supply pins at the edges.
set margin 0.54
set height [round_up $::env(FLOORPLAN_HEIGHT) $row_step]
set core_height [expr {$height - 2 * $margin}]
set area_width [round_up [expr {$core_area / $core_height}] $site_width]
set core_width [expr {max($area_width, [round_up [expr {$row_width + $::env(PORT_STRIP)}] $site_width])}]
set width [expr {$core_width + 2 * $margin}]
set start_util [expr {100 * $std_area / ($core_width * $core_height - $blocked_area)}]
puts [format "outline: cells %.1f um2 at %.0f%% need %.1f um2, macros and halos %.1f um2, width %.3f um by area" \
  $std_area $::env(FLOORPLAN_UTIL) [expr {$std_area / $util}] $blocked_area $area_width]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, macro row %.3f um, port strip %.3f um" \
  $width $height $core_width $core_height $row_width [expr {$core_width - $row_width}]]
puts [format "outline: starting utilisation %.1f%% of the core less macros and halos" $start_util]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros along the north edge of the core, on the M4 pin grid
set row_y [expr {floor(($height - $margin - $macro_height) / 0.048 + 1e-9) * 0.048}]
dict for {ring halves} $macros {
  dict for {half inst} $halves {
    lassign [dict get $row_x $ring $half] x orientation
    place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] $row_y] \
      -orientation $orientation
  }
}

# ports on the east edge, grouped by interface from the row-channel end (south) upward
set port_groups [list \
  {core_clk core_rst_n} \
  {wr_valid wr_pad wr_kind wr_slot* wr_ray*} \
  {credit_valid* ready_count0* ready_count1*} \
  {rd_req_valid rd_req_kind rd_req_count} \
  {rd_valid rd_kind rd_slot* rd_ray*} \
  {free_valid* free_kind* free_slot*} \
  {ring_clk ring_rst_n csr_in_valid csr_in_data* csr_in_ready csr_out_valid csr_out_data* csr_out_ready} \
  {scan_en scan_mode scan_in* scan_out*}]
set port_count [place_edge_pins $block east $port_groups M4 $margin [expr {$height - $margin}]]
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
