# Global-route guides per 10 um tile on M2 to M4 in the logic strip south of the banks, and the cell area in
# each patch of PATCH_BLOCKAGE (five numbers a patch, as in the top's configuration; the first patch of run
# top-11 when unset), from a database with guides (5_1_grt.odb). Analysis only:
#   GUIDE_ODB=build/rqb_top/5_1_grt.odb openroad -exit -no_init flow/scripts/guide_tiles.tcl
read_db $::env(GUIDE_ODB)
set block [ord::get_db_block]
set tile [ord::microns_to_dbu 10]
set guides 0
array set tiles {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M3 M4}} continue
    set box [$guide getBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2) / $tile}]
    if {![info exists tiles($layer,$x,$y)]} { set tiles($layer,$x,$y) 0 }
    incr tiles($layer,$x,$y)
  }
}
if {$guides == 0} {
  error "guide tiles: $::env(GUIDE_ODB) has no global-route guides"
}
foreach layer {M2 M3 M4} {
  puts "guides on $layer per 10 um tile, rows y 80 down to 40 um, columns x 0 to 390 um"
  set hot 0
  set top 0
  for {set y 8} {$y >= 4} {incr y -1} {
    set row [format "y%3d:" [expr {$y * 10}]]
    for {set x 0} {$x < 40} {incr x} {
      set count [expr {[info exists tiles($layer,$x,$y)] ? $tiles($layer,$x,$y) : 0}]
      append row [format " %5d" $count]
      if {$count > 1900} { incr hot }
      set top [expr {max($top, $count)}]
    }
    puts $row
  }
  puts "guide tiles: $layer largest $top, tiles over 1900: $hot"
}
set patches [expr {[info exists ::env(PATCH_BLOCKAGE)] ? $::env(PATCH_BLOCKAGE) : {50 50 130 82.24 50}}]
if {[llength $patches] % 5} {
  error "guide tiles: PATCH_BLOCKAGE needs five numbers a patch, has [llength $patches]"
}
foreach {px1 py1 px2 py2 density} $patches {
  set py2 [expr {min($py2, 82.24)}]
  set area 0.0
  set x1 [ord::microns_to_dbu $px1]
  set x2 [ord::microns_to_dbu $px2]
  set y1 [ord::microns_to_dbu $py1]
  set y2 [ord::microns_to_dbu $py2]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "guide tiles: cell area in x %g to %g, y %g to %g um: %.1f um2 (%.1f%% of the patch)" \
    $px1 $px2 $py1 $py2 $area [expr {100 * $area / (($px2 - $px1) * ($py2 - $py1))}]]
}
