# Static drop of one rail of the top's grid on a placed database, for sizing the grid and the bumps before
# sign-off measures them. The grid is built again from the grid script, the cells' power is spread by area,
# and the rail is fed at the bump points that flow/scripts/bumps.tcl prints.
source flow/scripts/load.tcl
load_database $level_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set halo $::env(MACRO_HALO)
set rail $::env(TRIAL_NET)

# grid again
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(TRIAL_PDN)

# sheet and cut resistances of the extraction rules, in ohms
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# power: 146 mW of top logic by cell area, 28.4 mW a bank, 0.8 mW a table macro
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rqb_bank"} {
    set watts 0.0284
  } elseif {[$master isBlock]} {
    set watts 0.0008
  } else {
    set watts [expr {0.146 * [$master getWidth] * [$master getHeight] / $area}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# bump points as the only supply pin
set net [$block findNet $rail]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set points 0
set file [open $::env(TRIAL_POINTS)]
foreach line [split [read $file] "\n"] {
  if {![regexp "^sources.$rail = (.*)" $line -> list]} continue
  foreach pair [regexp -all -inline {[0-9.]+, [0-9.]+} $list] {
    lassign [split $pair ,] x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu [string trim $y]]
    odb::dbBox_create $pin $m9 [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]
    incr points
  }
}
close $file
if {$points == 0} {
  error "grid trial: no bump points for $rail in $::env(TRIAL_POINTS)"
}
$pin setPlacementStatus FIRM
puts "grid trial: $rail fed at $points points"
analyze_power_grid -net $rail -voltage_file $level_dir/reports/grid_trial_$rail.csv
