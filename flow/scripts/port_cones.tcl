# logic on short input-to-output paths, gathered beside its ports
# The lane handshake leaves 170 ps inside the block between a ready input and the other lane's valid
# output, and the ready also steers the lane registers. Global placement pulls that logic toward the lane
# buffers, far from the east edge, so each listed input's combinational cone and the registers and clock
# gates that end it are moved next to the listed ports before legalisation.
source flow/scripts/netlist.tcl

proc forward_cone {block port} {
  set seen {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
      dict set seen [$inst getName] $inst
      if {[sequential $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

set block [ord::get_db_block]
set cone_ports $::env(PORT_CONES)
set cells {}
set port_x 0.0
set port_y 0.0
foreach port $cone_ports {
  foreach inst [forward_cone $block $port] {
    dict set cells [$inst getName] $inst
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set port_x [expr {$port_x / [llength $cone_ports]}]
set port_y [expr {$port_y / [llength $cone_ports]}]

# a square at PORT_CONE_DENSITY (in %, half when unset) against the core's edge nearest the ports
# At half density, the 364 cells of the top's lane handshake went into a 10.6 um square on top of the cells
# that global placement had already put there: legalised, its tiles held 92% to 101% of cell area against
# about 65% around them, and 44 of the 121 violations that run top-12's router left lay in it. The square
# is now larger, and a partial blockage over it (PATCH_BLOCKAGE) keeps the other cells out of most of it.
set density [expr {[info exists ::env(PORT_CONE_DENSITY)] ? $::env(PORT_CONE_DENSITY) : 50}]
set area 0
foreach inst [dict values $cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set side [expr {int(sqrt(100.0 * $area / $density))}]
set core [$block getCoreArea]
set x1 [expr {max([$core xMin], min([$core xMax] - $side, int($port_x) - $side / 2))}]
set y1 [expr {max([$core yMin], min([$core yMax] - $side, int($port_y) - $side / 2))}]
set columns [expr {max(1, int(sqrt([dict size $cells])))}]
set step [expr {$side / $columns}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict values $cells]] {
  $inst setLocation [expr {$x1 + ($index % $columns) * $step}] [expr {$y1 + ($index / $columns) * $step}]
  incr index
}
puts [format "port cones: %d cells of %s moved into %.1f um square at (%.1f, %.1f)" [dict size $cells] \
  $cone_ports [ord::dbu_to_microns $side] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
