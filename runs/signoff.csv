name,figure,value
dunkeld_sse,bench_cycles,131241
dunkeld_sse,bench_latency_cycles,2082
dunkeld_sse,bench_throughput_ppc,1
dunkeld_sse,cell_area_um2,559799
dunkeld_sse,core_area_um2,3.03631e+06
dunkeld_sse,die_area_um2,3.11531e+06
dunkeld_sse,excepted_endpoints,3646
dunkeld_sse,exceptions,10
dunkeld_sse,hold_slack_ns,0.04142
dunkeld_sse,max_delays_ns,13
dunkeld_sse,period_ns,13.333
dunkeld_sse,power_mw,114.068
dunkeld_sse,setup_slack_ns,0.609367
dunkeld_sse,synth_cells,64502
dunkeld_sse,timed_endpoints,34812
dunkeld_sse,wire_length_um,2.28707e+06
