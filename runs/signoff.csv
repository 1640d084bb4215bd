name,figure,value
ici_canceller,bench_active_end_ns,439583
ici_canceller,bench_active_start_ns,1095.2
ici_canceller,bench_carrier_cycles,2
ici_canceller,bench_latency_cycles,16892
ici_canceller,cell_area_um2,863919
ici_canceller,core_area_um2,6.13598e+06
ici_canceller,die_area_um2,6.2424e+06
ici_canceller,excepted_endpoints,784
ici_canceller,exceptions,13
ici_canceller,hold_slack_ns,0.10024
ici_canceller,max_delays_ns,48.203
ici_canceller,period_ns,8.203
ici_canceller,power_mw,59.0312
ici_canceller,setup_slack_ns,0.128193
ici_canceller,synth_cells,36232
ici_canceller,timed_endpoints,35013
ici_canceller,wire_length_um,3.86214e+06
ici_canceller_erasure,bench_active_end_ns,439583
ici_canceller_erasure,bench_active_start_ns,1095.2
ici_canceller_erasure,bench_carrier_cycles,2
ici_canceller_erasure,bench_latency_cycles,16892
ici_canceller_erasure,cell_area_um2,867644
ici_canceller_erasure,core_area_um2,6.13598e+06
ici_canceller_erasure,die_area_um2,6.2424e+06
ici_canceller_erasure,excepted_endpoints,824
ici_canceller_erasure,exceptions,13
ici_canceller_erasure,hold_slack_ns,0.009599
ici_canceller_erasure,max_delays_ns,48.203
ici_canceller_erasure,period_ns,8.203
ici_canceller_erasure,power_mw,59.4055
ici_canceller_erasure,setup_slack_ns,0.040058
ici_canceller_erasure,synth_cells,36687
ici_canceller_erasure,timed_endpoints,35235
ici_canceller_erasure,wire_length_um,3.94077e+06
ici_canceller_g16,bench_active_end_ns,412119
ici_canceller_g16,bench_active_start_ns,1095.8
ici_canceller_g16,bench_carrier_cycles,2
ici_canceller_g16,bench_latency_cycles,16893
ici_canceller_g16,cell_area_um2,897642
ici_canceller_g16,core_area_um2,6.13598e+06
ici_canceller_g16,die_area_um2,6.2424e+06
ici_canceller_g16,excepted_endpoints,824
ici_canceller_g16,exceptions,13
ici_canceller_g16,hold_slack_ns,0.018527
ici_canceller_g16,max_delays_ns,47.69
ici_canceller_g16,period_ns,7.69
ici_canceller_g16,power_mw,69.2449
ici_canceller_g16,setup_slack_ns,0.039075
ici_canceller_g16,synth_cells,37308
ici_canceller_g16,timed_endpoints,35297
ici_canceller_g16,wire_length_um,3.98032e+06
ici_canceller_rounding,bench_active_end_ns,439583
ici_canceller_rounding,bench_active_start_ns,1095.2
ici_canceller_rounding,bench_carrier_cycles,2
ici_canceller_rounding,bench_latency_cycles,16892
ici_canceller_rounding,cell_area_um2,870036
ici_canceller_rounding,core_area_um2,6.13598e+06
ici_canceller_rounding,die_area_um2,6.2424e+06
ici_canceller_rounding,excepted_endpoints,824
ici_canceller_rounding,exceptions,13
ici_canceller_rounding,hold_slack_ns,0.0096
ici_canceller_rounding,max_delays_ns,48.203
ici_canceller_rounding,period_ns,8.203
ici_canceller_rounding,power_mw,59.4525
ici_canceller_rounding,setup_slack_ns,0.040057
ici_canceller_rounding,synth_cells,36516
ici_canceller_rounding,timed_endpoints,35245
ici_canceller_rounding,wire_length_um,3.95971e+06
