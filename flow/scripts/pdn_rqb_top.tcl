# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: M1 and M2 rails under the top's own cells, M7 straps, M8 and M9 mesh
# The M7 pitch is below a table macro's width less one strap pair, so that a pair crosses every table
# macro wherever it stands. The cut pitches keep V6 and V8 arrays within the kit's spacing rules.
set m7_pitch $::env(M7_STRAP_PITCH)
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.288 -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {4 * $m7_pitch}] -offset $m7_pitch
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {4 * $m7_pitch}] -offset $m7_pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: their M6 supply pins meet the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rqb_bank -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# table macros: their M4 supply bars meet the M7 straps
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid tables -layers {M4 M7}

pdngen
