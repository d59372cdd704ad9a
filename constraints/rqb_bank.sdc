source /opt/signoff/sdc.tcl

# mode: a Tcl variable set by the caller wins over the sign-off environment
if {![info exists sdc_mode]} {
  set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
switch $sdc_mode {
  func {
    set core_period 1000
    set ring_period 5000
  }
  shift {
    set core_period 10000
    set ring_period 10000
  }
  default {
    error "rqb_bank.sdc: unknown mode $sdc_mode"
  }
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test control
if {$sdc_mode eq "func"} {
  # functional mode: test mode is off, so the clock gates and reset synchroniser work normally
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # shift mode: test mode opens the clock gates and bypasses the reset synchroniser
  set_case_analysis 1 [get_ports scan_mode]
  # The ring reset is held released while shifting. The bypass would otherwise join it to the node's ring
  # reset register, against the bound of one core period kept for the functional mode.
  set_case_analysis 1 [get_ports ring_rst_n]
}
# The flow leaves scan_en free and untimed (sdc_test_free), so that its net is buffered and shift paths
# are repaired.
set test_free [expr {[info exists sdc_test_free] && $sdc_test_free}]
if {!$test_free} {
  # scan_en holds its mode's value: 0 in functional mode, 1 while shifting
  set_case_analysis [expr {$sdc_mode eq "func" ? 0 : 1}] [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the ring macro has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drive and load
# A timing model is written without driving cells, which it would count into every arc.
if {!([info exists timing_model] && $timing_model)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# core_clk ports: write, read, ready, credit, free, core reset and the core scan chains
set core_budget 500
set core_inputs [get_ports {wr_valid wr_pad wr_kind wr_slot* wr_ray* rd_req_valid rd_req_kind rd_req_count
  free_valid* free_kind* free_slot* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {credit_valid* ready_count0* ready_count1* rd_valid rd_kind rd_slot* rd_ray*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ports whose top side is longer: the ready counts feed an adder over all four banks, the write slot
# also feeds the reorder, and one free register serves all four banks
set_output_delay {*}$core_clock -max 650 [get_ports {ready_count0* ready_count1*}]
set_input_delay {*}$core_clock -max 600 [get_ports {wr_slot*}]
set_input_delay {*}$core_clock -max 550 [get_ports {free_valid* free_kind* free_slot*}]

# ring_clk ports: register ring and the ring scan chain
set ring_budget [expr {0.45 * $ring_period}]
set ring_inputs [get_ports {csr_in_valid csr_in_data* csr_out_ready scan_in[4]}]
set ring_outputs [get_ports {csr_in_ready csr_out_valid csr_out_data* scan_out[4]}]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# asynchronous ring reset
# ring_rst_n is taken at any time by its reset synchroniser, so it keeps a bound of one core period and no
# hold check. Its input delay only names a clock for check_setup; the bound is the maximum delay. Past the
# synchroniser the assertion reaches only the node's ring reset register, which takes it as a synchroniser's
# first stage, and every other register of the node takes it one edge later on a timed path.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# The register ring node crosses through two-flop synchronisers, and its address, data and answer are held
# stable while the handshake is up, so each crossing keeps a bound of one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
