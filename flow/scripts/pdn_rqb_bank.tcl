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
