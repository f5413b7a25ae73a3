name,figure,value
dunkeld_sse,bench_cycles,131177
dunkeld_sse,bench_latency_cycles,2082
dunkeld_sse,bench_throughput_ppc,1
dunkeld_sse,cell_area_um2,582537
dunkeld_sse,core_area_um2,3.03631e+06
dunkeld_sse,die_area_um2,3.11531e+06
dunkeld_sse,excepted_endpoints,4230
dunkeld_sse,exceptions,10
dunkeld_sse,hold_slack_ns,-0.018205
dunkeld_sse,max_delays_ns,13
dunkeld_sse,period_ns,13.333
dunkeld_sse,power_mw,115.974
dunkeld_sse,setup_slack_ns,1.04542
dunkeld_sse,synth_cells,68143
dunkeld_sse,timed_endpoints,37022
dunkeld_sse,wire_length_um,2.44786e+06
