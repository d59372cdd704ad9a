# Prints the top's bump pattern as sign-off feed points, for the [power] table of signoff/rqb_top.toml:
#   tclsh flow/scripts/bumps.tcl WIDTH HEIGHT
# Each rail has a bump every two of its M9 straps (43.2 um) and every 40 um upward, the two rails
# staggered by one strap pair and 20 um. A bump pad of 16 um lands on one strap of its rail, fed at three
# points along it.
lassign $argv width height
set strap_pitch 21.6
set first {VSS 5.94 VDD 9.14}
set rows {VDD {20 40} VSS {40 40}}
set columns {VDD 0 VSS 1}

foreach net {VDD VSS} {
  lassign [dict get $rows $net] y0 y_step
  set points {}
  for {set x [expr {[dict get $first $net] + [dict get $columns $net] * $strap_pitch}]} {$x < $width - 1} \
      {set x [expr {$x + 2 * $strap_pitch}]} {
    for {set y $y0} {$y < $height - 8} {set y [expr {$y + $y_step}]} {
      foreach offset {-6 0 6} {
        lappend points [format {["M9", %.2f, %.2f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
