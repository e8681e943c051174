name,figure,value
cmd,bench_map_latency_cycles,14
cmd,bench_sweep_cycles,4096
cmd,cell_area_um2,1.94793e+06
cmd,core_area_um2,5.94022e+06
cmd,die_area_um2,6.01538e+06
cmd,excepted_endpoints,4778
cmd,exceptions,12
cmd,hold_slack_ns,0.03284
cmd,max_delays_ns,8.7
cmd,period_ns,8.7
cmd,power_mw,93.2932
cmd,setup_slack_ns,-0.241196
cmd,synth_cells,207095
cmd,timed_endpoints,62786
cmd,wire_length_um,8.69203e+06
