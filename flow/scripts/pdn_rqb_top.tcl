# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: M1 and M2 rails under the top's own cells, M7 straps, M8 and M9 mesh
# The M7 pitch is below a table macro's width less one strap pair, so that a pair crosses every table
# macro wherever it stands. M8 and M9 carry only supply, in straps of the kit's widest 2 um at the M7 pitch:
# at 1.6 um every 21.6 um they dropped 7.1% and 10.3% between the bumps (run top-9). The cut pitches keep
# the via arrays within the kit's spacing rules, also where a rail ends under an M7 strap.
set m7_pitch $::env(M7_STRAP_PITCH)
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.288 -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 0.7 -pitch $m7_pitch -offset [expr {$m7_pitch / 8}]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 0.7 -pitch $m7_pitch -offset [expr {$m7_pitch / 8}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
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
