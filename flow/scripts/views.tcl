# abstract and timing model of the routed level, one corner a session
set corner $::env(FLOW_VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
source flow/scripts/load.tcl

# The model is written without driving cells, which write_timing_model would count into every arc.
set ::timing_model 1
set ::clock_tree_built 1
load_database $level_dir/6_final.odb
set block [ord::get_db_block]
read_spef $level_dir/6_final.spef

set views $level_dir/views
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# input transition limit
# The model's input constraints are scalars taken at ideal transitions, but a hold cell at an input port
# took 848 ps at the slew that a long net of the top gave it (flat timing on runs top-9 and bank-8). A limit
# on every data input makes the top repair the slew of its nets into the bank.
set input_transition 120
set file [open $views/${level}_$corner.lib]
set model [read $file]
close $file
set limited 0
set lines {}
set pin ""
foreach line [split $model "\n"] {
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && ![regexp {_clk$} $pin]} {
    lappend lines "${indent}max_transition : $input_transition;"
    incr limited
  }
  regexp {pin\("([^"]+)"\)} $line -> pin
}
set file [open $views/${level}_$corner.lib w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "views: timing model $views/${level}_$corner.lib, $limited inputs limited to $input_transition ps"
# abstract, once, its M6 obstruction opened over the bands that the top routes in
if {$corner ne "typical"} {
  exit
}
set lef $views/$level.lef
write_abstract_lef -bloat_occupied_layers $lef.full
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set open_rects {}
set bottom 0.0
foreach band [lsort -real -index 0 $bands] {
  lassign $band y1 y2
  lappend open_rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $die_width $y1]
  set bottom $y2
}
lappend open_rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $bottom $die_width $die_height]

set input [open $lef.full]
set output [open $lef w]
set in_obs 0
set in_m6 0
foreach line [split [read $input] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set in_m6 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set in_m6 [expr {$layer eq "M6"}]
    puts $output $line
    if {$in_m6} {
      puts $output [join $open_rects \n]
    }
    continue
  }
  if {$in_m6 && [regexp {^\s*RECT} $line]} continue
  puts $output $line
}
close $input
close $output
file delete $lef.full
puts "views: abstract $lef, M6 open over [llength $bands] bands"
