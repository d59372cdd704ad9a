source flow/scripts/load.tcl
load_database $level_dir/2_floorplan.odb
set block [ord::get_db_block]

# routing layers seen by the placer's congestion estimate
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Partial blockages hold only the global placer to a share of its density. The legaliser would take them as
# hard and empty them, so they are removed once the cells are spread.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    puts [format "global place: partial blockage at %.2f %.2f %.2f %.2f um (%.0f%%) removed" \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMax]] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# Tie cells: a level that sets TIE_SEPARATION gives each tie load a tie cell of its own beside it. The top
# had one tie-high cell for 1,031 loads and one tie-low cell for 641, mostly unused data inputs of the table
# macros, and sign-off read 40.6 ns of slew at the far loads of the tie-low net (run top-10).
if {[info exists ::env(TIE_SEPARATION)]} {
  foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set lib_cell [lindex [get_lib_cells $cell] 0]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_name [get_property $lib_cell library]]/$cell/$port
  }
}

if {[info exists ::env(PORT_CONES)]} {
  source flow/scripts/port_cones.tcl
}

# scan chains by location
source flow/scripts/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $level_dir/3_1_global_place.odb
