name,figure,value
dunkeld_sse,bench_cycles,131241
dunkeld_sse,bench_latency_cycles,2082
dunkeld_sse,bench_throughput_ppc,1
dunkeld_sse,cell_area_um2,561317
dunkeld_sse,core_area_um2,3.03631e+06
dunkeld_sse,die_area_um2,3.11531e+06
dunkeld_sse,excepted_endpoints,3622
dunkeld_sse,exceptions,10
dunkeld_sse,hold_slack_ns,0.047963
dunkeld_sse,max_delays_ns,13
dunkeld_sse,period_ns,13.333
dunkeld_sse,power_mw,114.13
dunkeld_sse,setup_slack_ns,0.423725
dunkeld_sse,synth_cells,64502
dunkeld_sse,timed_endpoints,34800
dunkeld_sse,wire_length_um,2.29341e+06
