name,figure,value
rqb_bank,bench_alternating_latency_bank0,6
rqb_bank,bench_alternating_latency_bank1,6
rqb_bank,bench_alternating_latency_bank2,7
rqb_bank,bench_alternating_latency_bank3,7
rqb_bank,bench_alternating_latency_max,7
rqb_bank,bench_alternating_rays_per_kcycle,1996
rqb_bank,bench_cycles,14352
rqb_bank,bench_one_bank_latency_bank0,6
rqb_bank,bench_one_bank_latency_bank1,6
rqb_bank,bench_one_bank_latency_bank2,7
rqb_bank,bench_one_bank_latency_bank3,7
rqb_bank,bench_one_bank_latency_max,7
rqb_bank,bench_one_bank_shadow_wait_max,173
rqb_bank,bench_rays_per_kcycle,1994
rqb_bank,bench_read_latency_bank0,6
rqb_bank,bench_read_latency_bank1,6
rqb_bank,bench_read_latency_bank2,7
rqb_bank,bench_read_latency_bank3,7
rqb_bank,bench_read_latency_max,7
rqb_bank,bench_result_lane0_pending_peak,24
rqb_bank,bench_result_lane1_pending_peak,24
rqb_bank,bench_result_pending_peak,48
rqb_bank,bench_result_quadrant_pending_peak,48
rqb_bank,bench_sync_warps_latency_bank0,6
rqb_bank,bench_sync_warps_latency_bank1,6
rqb_bank,bench_sync_warps_latency_bank2,7
rqb_bank,bench_sync_warps_latency_bank3,7
rqb_bank,bench_sync_warps_latency_max,7
rqb_bank,bench_sync_warps_rays_per_kcycle,1976
rqb_bank,cell_area_um2,1989.05
rqb_bank,core_area_um2,9956.36
rqb_bank,die_area_um2,10175.2
rqb_bank,excepted_endpoints,226
rqb_bank,exceptions,10
rqb_bank,hold_slack_ns,0.006174
rqb_bank,max_delays_ns,1
rqb_bank,period_ns,1
rqb_bank,power_mw,28.2941
rqb_bank,setup_slack_ns,0.033611
rqb_bank,synth_cells,10812
rqb_bank,timed_endpoints,12148
rqb_bank,wire_length_um,166619
rqb_top,bench_alternating_latency_bank0,6
rqb_top,bench_alternating_latency_bank1,6
rqb_top,bench_alternating_latency_bank2,7
rqb_top,bench_alternating_latency_bank3,7
rqb_top,bench_alternating_latency_max,7
rqb_top,bench_alternating_rays_per_kcycle,1995
rqb_top,bench_cycles,14297
rqb_top,bench_one_bank_latency_bank0,6
rqb_top,bench_one_bank_latency_bank1,6
rqb_top,bench_one_bank_latency_bank2,7
rqb_top,bench_one_bank_latency_bank3,7
rqb_top,bench_one_bank_latency_max,7
rqb_top,bench_one_bank_shadow_wait_max,111
rqb_top,bench_rays_per_kcycle,1999
rqb_top,bench_read_latency_bank0,6
rqb_top,bench_read_latency_bank1,6
rqb_top,bench_read_latency_bank2,7
rqb_top,bench_read_latency_bank3,7
rqb_top,bench_read_latency_max,7
rqb_top,bench_result_pending_peak,10
rqb_top,bench_sync_warps_latency_bank0,6
rqb_top,bench_sync_warps_latency_bank1,6
rqb_top,bench_sync_warps_latency_bank2,7
rqb_top,bench_sync_warps_latency_bank3,7
rqb_top,bench_sync_warps_latency_max,7
rqb_top,bench_sync_warps_rays_per_kcycle,1931
rqb_top,cell_area_um2,16877.8
rqb_top,core_area_um2,80055.9
rqb_top,die_area_um2,80705.5
rqb_top,excepted_endpoints,620
rqb_top,exceptions,10
rqb_top,hold_slack_ns,0.000175
rqb_top,max_delays_ns,1
rqb_top,period_ns,1
rqb_top,power_mw,261.738
rqb_top,setup_slack_ns,0.001396
rqb_top,synth_cells,70190
rqb_top,timed_endpoints,107115
rqb_top,wire_length_um,1.30134e+06
