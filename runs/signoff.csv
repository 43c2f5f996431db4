name,figure,value
ppb_slice,bench_head_advance_cycles,4
ppb_slice,bench_headers_per_kcycle,1000
ppb_slice,bench_workload_end_ns,3929
ppb_slice,bench_workload_start_ns,2111
ppb_slice,cell_area_um2,4260
ppb_slice,core_area_um2,20169.7
ppb_slice,die_area_um2,20787.9
ppb_slice,excepted_endpoints,0
ppb_slice,exceptions,2
ppb_slice,hold_slack_ns,0.008333
ppb_slice,period_ns,0.909
ppb_slice,power_mw,38.8928
ppb_slice,setup_slack_ns,0.08295
ppb_slice,synth_cells,23436
ppb_slice,timed_endpoints,25074
ppb_slice,wire_length_um,325188
ppb_top,bench_head_advance_cycles,4
ppb_top,bench_headers_per_kcycle,1000
ppb_top,bench_workload_end_ns,3929
ppb_top,bench_workload_start_ns,2111
ppb_top,cell_area_um2,12083.5
ppb_top,core_area_um2,126613
ppb_top,die_area_um2,126613
ppb_top,excepted_endpoints,2114
ppb_top,exceptions,10
ppb_top,hold_slack_ns,0.002839
ppb_top,max_delays_ns,0.909
ppb_top,period_ns,0.909
ppb_top,power_mw,233.276
ppb_top,setup_slack_ns,-0.12595
ppb_top,synth_cells,59721
ppb_top,timed_endpoints,107790
ppb_top,wire_length_um,1.14562e+06
