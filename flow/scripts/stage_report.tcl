# setup at the slow corner, hold at the fast one, skew, size and threshold voltage mix
proc report_stage {stage} {
  set report $::level_dir/reports/$stage
  report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $report.setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $report.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report.electrical.rpt
  report_clock_skew -digits 1 > $report.skew.rpt
  puts "$stage: setup (slow corner binds)"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "$stage: hold (fast corner binds)"
  report_worst_slack -min -digits 1
  report_clock_skew -setup -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -digits 1

  set count 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr count
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "$stage: cells %d, %.1f um2, SLVT %d (%.1f%%)" $count $area $slvt [expr {100.0 * $slvt / $count}]]
  report_design_area
}
