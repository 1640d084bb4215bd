name,figure,value
ici_canceller,bench_active_end_ns,439583
ici_canceller,bench_active_start_ns,1095.2
ici_canceller,bench_carrier_cycles,2
ici_canceller,bench_latency_cycles,16892
ici_canceller,cell_area_um2,878257
ici_canceller,core_area_um2,6.13598e+06
ici_canceller,die_area_um2,6.2424e+06
ici_canceller,excepted_endpoints,784
ici_canceller,exceptions,13
ici_canceller,hold_slack_ns,0.111461
ici_canceller,max_delays_ns,48.203
ici_canceller,period_ns,8.203
ici_canceller,power_mw,57.4046
ici_canceller,setup_slack_ns,0.371544
ici_canceller,synth_cells,36050
ici_canceller,timed_endpoints,34905
ici_canceller,wire_length_um,3.87638e+06
