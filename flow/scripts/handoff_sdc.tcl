# constraints of the finished level for each mode, written flat for chip integration
source flow/scripts/load.tcl
read_db $level_dir/6_final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
foreach mode {func shift} {
  set ::sdc_mode $mode
  set ::sdc_test_free 0
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  write_sdc -no_timestamp $handoff/${level}_$mode.sdc
  puts "handoff: $handoff/${level}_$mode.sdc"
}
