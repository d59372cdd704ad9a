# Ports in groups along one die edge between two positions, spread evenly with a gap of four pin places
# between groups. Consecutive pins take the layers in turn, each on its own track grid.
proc place_edge_pins {block edge groups layers from to} {
  set tracks {M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
  set die [$block getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]

  set ordered {}
  foreach group $groups {
    set names {}
    foreach pattern $group {
      set found {}
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      if {![llength $found]} {
        error "pins: no port matches $pattern"
      }
      lappend names {*}[lsort -dictionary $found]
    }
    lappend ordered $names
  }
  set count [llength [concat {*}$ordered]]
  set gap 4
  set pitch [expr {($to - $from) / ($count + $gap * ([llength $ordered] - 1))}]

  set place 0
  set last {}
  foreach names $ordered {
    foreach name $names {
      set layer [lindex $layers [expr {$place % [llength $layers]}]]
      lassign [dict get $tracks $layer] offset step width
      set along [expr {$from + ($place + 0.5) * $pitch}]
      set along [expr {$offset + round(($along - $offset) / $step) * $step}]
      if {[dict exists $last $layer] && $along <= [dict get $last $layer] + 1e-6} {
        set along [expr {[dict get $last $layer] + $step}]
      }
      dict set last $layer $along
      switch $edge {
        east {set location [list [expr {$die_x - 0.12}] $along]; set size [list 0.240 $width]}
        west {set location [list 0.12 $along]; set size [list 0.240 $width]}
        north {set location [list $along [expr {$die_y - 0.12}]]; set size [list $width 0.240]}
        south {set location [list $along 0.12]; set size [list $width 0.240]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr place
    }
    incr place $gap
  }
  puts [format "pins: %d on the %s edge on %s, %.3f um apart, from %.2f to %.2f um" $count $edge $layers $pitch \
    $from $to]
  return $count
}
