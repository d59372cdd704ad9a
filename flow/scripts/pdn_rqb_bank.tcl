# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 bands for the top
# A third of every band period is kept free of the bank's M6, from the core's south edge up. One strap
# pair a period stands in the middle of the rest, so the bank's M6 supply pins never reach into a band.
set m6_band_period $::env(M6_BAND_PERIOD)
set m6_band_height [expr {$m6_band_period / 3.0}]
set m6_bands {}
for {set y $margin} {$y + $m6_band_height <= $height - $margin + 1e-6} {set y [expr {$y + $m6_band_period}]} {
  lappend m6_bands [list $y [expr {$y + $m6_band_height}]]
}
set m6_width 0.288
set m6_spacing 0.096
set m6_offset [expr {$m6_band_height + ($m6_band_period - $m6_band_height - 2 * $m6_width - $m6_spacing) / 2}]

# standard cell grid: M1 and M2 rails, M5 and M6 straps, pins on M6
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid bank -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_band_period \
  -offset $m6_offset
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# macros: their M4 supply bars meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M2 to M5 via stacks over the macro channel
# The wires of the macro pins leave the channel southward on M3, and each M2 to M5 stack takes an M3 track
# with pads that its neighbours' wires must keep clear of. Every route of run bank-11 left its last
# violations there, M3 spacing faults to the stacks of the strap pair at x 38.7 um (and one at 44.1 um),
# and passes past the 30th took 7 to 10 minutes. On every other strap pair in the channel, counted from the
# west where the west column's pins are, only every fourth stack of each net stays; the pairs between
# keep all of theirs, so each channel rail still meets a stack within 5.4 um. The rails within 12 um of
# the channel's north and south ends keep every stack: there the write port's and the read port's
# registers draw their current, and with the thinning over the whole channel (run bank-14) VDD dropped
# 1.156% at the north end and VSS 0.981% at the south end, against 1%. With the stacks put back on
# bank-14's database below y 30 um and above y 100 um (the channel runs from 17.9 to 115.5 um), sign-off's
# drop read 0.789% and 0.770%. The routes' last violations lay at y 47 to 101.5 um.
set spared [ord::microns_to_dbu 12]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set west_x [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]]
set channel_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[$box xMin] == $west_x ? [$box xMax] : 0}}]]
set channel_x2 [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMin}]]
set channel_y1 [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]]
set channel_y2 [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]]
if {$channel_x2 <= $channel_x1} {
  error "pdn: no channel between the macro columns"
}
foreach name {VDD VSS} {
  set stacks [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      # the stack's vias and the M3 and M4 pads between them
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $channel_x1 || $x > $channel_x2 || $y < $channel_y1 || $y > $channel_y2} continue
      dict lappend stacks $x [list $y $box]
    }
  }
  set columns [lsort -integer [dict keys $stacks]]
  if {[llength $columns] < 2} {
    error "pdn: $name has [llength $columns] strap columns in the macro channel"
  }
  set removed 0
  foreach column $columns index [lsearch -all $columns *] {
    if {$index % 2} continue
    set ys [lsort -integer -unique [lmap item [dict get $stacks $column] {lindex $item 0}]]
    set kept [dict create]
    foreach y $ys i [lsearch -all $ys *] {
      if {$i % 4 == 0} {
        dict set kept $y 1
      }
    }
    foreach item [dict get $stacks $column] {
      lassign $item y box
      if {$y < $channel_y1 + $spared || $y > $channel_y2 - $spared} continue
      if {![dict exists $kept $y]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts [format "pdn: %s, %d vias and pads of M2 to M5 stacks removed on %d of %d strap columns over the macro channel" \
    $name $removed [expr {([llength $columns] + 1) / 2}] [llength $columns]]
}
