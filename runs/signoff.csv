name,figure,value
ici_canceller,bench_active_end_ns,439583
ici_canceller,bench_active_start_ns,1095.2
ici_canceller,bench_carrier_cycles,2
ici_canceller,bench_latency_cycles,16892
ici_canceller,cell_area_um2,862350
ici_canceller,core_area_um2,6.13598e+06
ici_canceller,die_area_um2,6.2424e+06
ici_canceller,excepted_endpoints,784
ici_canceller,exceptions,13
ici_canceller,hold_slack_ns,0.114187
ici_canceller,max_delays_ns,48.203
ici_canceller,period_ns,8.203
ici_canceller,power_mw,57.2878
ici_canceller,setup_slack_ns,0.170934
ici_canceller,synth_cells,36050
ici_canceller,timed_endpoints,34905
ici_canceller,wire_length_um,3.89316e+06
ici_canceller_erasure,bench_active_end_ns,439583
ici_canceller_erasure,bench_active_start_ns,1095.2
ici_canceller_erasure,bench_carrier_cycles,2
ici_canceller_erasure,bench_latency_cycles,16892
ici_canceller_erasure,cell_area_um2,866450
ici_canceller_erasure,core_area_um2,6.13598e+06
ici_canceller_erasure,die_area_um2,6.2424e+06
ici_canceller_erasure,excepted_endpoints,824
ici_canceller_erasure,exceptions,13
ici_canceller_erasure,hold_slack_ns,0.091442
ici_canceller_erasure,max_delays_ns,48.203
ici_canceller_erasure,period_ns,8.203
ici_canceller_erasure,power_mw,57.6028
ici_canceller_erasure,setup_slack_ns,0.166749
ici_canceller_erasure,synth_cells,36796
ici_canceller_erasure,timed_endpoints,35127
ici_canceller_erasure,wire_length_um,3.96156e+06
ici_canceller_rounding,bench_active_end_ns,439583
ici_canceller_rounding,bench_active_start_ns,1095.2
ici_canceller_rounding,bench_carrier_cycles,2
ici_canceller_rounding,bench_latency_cycles,16892
ici_canceller_rounding,cell_area_um2,868914
ici_canceller_rounding,core_area_um2,6.13598e+06
ici_canceller_rounding,die_area_um2,6.2424e+06
ici_canceller_rounding,excepted_endpoints,824
ici_canceller_rounding,exceptions,13
ici_canceller_rounding,hold_slack_ns,0.091439
ici_canceller_rounding,max_delays_ns,48.203
ici_canceller_rounding,period_ns,8.203
ici_canceller_rounding,power_mw,57.6626
ici_canceller_rounding,setup_slack_ns,0.16649
ici_canceller_rounding,synth_cells,36575
ici_canceller_rounding,timed_endpoints,35137
ici_canceller_rounding,wire_length_um,3.98094e+06
