# Prints the top's bump pattern as sign-off feed points, for the [power] table of signoff/rqb_top.toml:
#   tclsh flow/scripts/bumps.tcl WIDTH HEIGHT
# Each rail has a 16 um bump on every eighth of its M9 straps (43.2 um) and every 40 um upward, the two
# rails staggered by four straps and 20 um, with every pad inside the die. A pad covers three straps of its
# rail and is fed at three points 6 um apart along each.
lassign $argv width height
set strap_pitch 5.4
set centre {VDD 3.915 VSS 1.215}
set first_strap {VDD 3 VSS 7}
set first_row {VDD 30 VSS 10}
set half_pad 8

foreach net {VDD VSS} {
  set points {}
  for {set strap [dict get $first_strap $net]} {1} {incr strap 8} {
    set x [expr {[dict get $centre $net] + $strap * $strap_pitch}]
    if {$x + $half_pad > $width} break
    for {set y [dict get $first_row $net]} {$y + $half_pad < $height} {set y [expr {$y + 40}]} {
      foreach side {-1 0 1} {
        foreach offset {-6 0 6} {
          lappend points [format {["M9", %.3f, %.2f]} [expr {$x + $side * $strap_pitch}] [expr {$y + $offset}]]
        }
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
