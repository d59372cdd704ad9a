# timing and size at the slow corner after placement
set report $level_dir/reports/place
estimate_parasitics -placement

report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 200 -format end -digits 1 > $report.endpoints.rpt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report.electrical.rpt
puts "timing at the slow corner:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -scenes slow -path_delay max -group_path_count 5 -format end -digits 1

# cell count, area and threshold voltage mix
set count 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr count
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "cells: %d, %.1f um2, SLVT %d (%.1f%%)" $count $area $slvt [expr {100.0 * $slvt / $count}]]
report_design_area
