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
    error "rqb_top.sdc: unknown mode $sdc_mode"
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
  # functional mode: test mode is off, so the clock gates and reset synchronisers work normally
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # shift mode: test mode opens the clock gates and bypasses the reset synchronisers
  set_case_analysis 1 [get_ports scan_mode]
  # The resets are held released while shifting. The bypass would otherwise join them to the outputs
  # that they gate, against the bound of one core period kept for the functional mode.
  set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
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
# the reorder table macro has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# input hold margin of the flow
# The flow repairs input hold against data that arrives INPUT_HOLD_MARGIN ps before the budgets allow,
# because routing spread the port registers' clock arrivals by about 55 ps more than the tree stage had
# estimated (run top-9). Sign-off and the hand-off constraints, which keep the test inputs held, take none.
set input_hold_margin 0
if {$test_free && [info exists ::env(INPUT_HOLD_MARGIN)]} {
  set input_hold_margin $::env(INPUT_HOLD_MARGIN)
}

# quadrant links
set quadrant_budget 500
set quadrant_inputs [get_ports {q*_query_valid q*_query_data*}]
set quadrant_outputs [get_ports {q*_credit_valid q*_credit_slot* q*_result_valid q*_result_data*}]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max $quadrant_budget $quadrant_inputs
set_input_delay {*}$core_clock -min [expr {-$input_hold_margin}] $quadrant_inputs
set_output_delay {*}$core_clock -max $quadrant_budget $quadrant_outputs
set_output_delay {*}$core_clock -min 0 $quadrant_outputs

# traversal lanes and results
set traversal_budget 400
set traversal_inputs [get_ports {trv*_ray_ready trv*_result_valid trv*_result_data*}]
set traversal_outputs [get_ports {trv*_ray_valid trv*_ray_data* trv*_result_ready}]
set_input_delay {*}$core_clock -max $traversal_budget $traversal_inputs
set_input_delay {*}$core_clock -min [expr {-$input_hold_margin}] $traversal_inputs
set_output_delay {*}$core_clock -max $traversal_budget $traversal_outputs
set_output_delay {*}$core_clock -min 0 $traversal_outputs

# core scan chains
set scan_budget 500
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_clock -min [expr {-$input_hold_margin}] $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs

# register ring and the ring scan chain
set ring_budget [expr {0.45 * $ring_period}]
set ring_inputs [get_ports {csr_in_valid csr_in_data* csr_out_ready scan_in[4]}]
set ring_outputs [get_ports {csr_in_ready csr_out_valid csr_out_data* scan_out[4]}]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min [expr {-$input_hold_margin}] $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# asynchronous resets
# Both resets are synchronised in the top and taken at any time, so each keeps a bound of one core period
# and no hold check. Their input delays only name a clock for check_setup; the bound is the maximum delay.
# Past the synchronisers the assertion reaches only the gates of the transfer outputs, csr_in_ready and
# csr_out_valid, and the first register of each reset chain (the first core reset stages and the ring reset
# register of each node), which takes it as a synchroniser's first stage does. Every other register takes
# the resets one edge later on a timed path.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock domain crossings
# The register ring nodes cross through two-flop synchronisers, and their address, data and answer are held
# stable while the handshake is up, so each crossing keeps a bound of one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
