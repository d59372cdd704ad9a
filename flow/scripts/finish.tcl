source flow/scripts/load.tcl
source flow/scripts/stage_report.tcl
set ::clock_tree_built 1
load_database $::env(FLOW_FINISH_ODB)
set block [ord::get_db_block]

# filler in every gap left in the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# database, layout and netlist, before extraction drops the router's patches
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $level_dir/6_final.v

# extracted parasitics, read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $level_dir/6_final.spef
}
# The constraints are read again on the extracted parasitics, so that the ports' budgets count from the
# register that sign-off takes as nearest the mean clock arrival (flow/scripts/route.tcl has the reason). Read
# at loading only, run top-15's report gave the ports' paths about 50 ps too little (setup -57.2 ps, TNS
# -75,602.6 ps, on the lane handshake inputs and the quadrant inputs), where a side session with them read
# again gave -19.8 ps and -123.4 ps.
load_constraints
report_stage final
