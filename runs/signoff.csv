name,figure,value
cmd,bench_map_latency_cycles,14
cmd,bench_sweep_cycles,4096
cmd,cell_area_um2,2.12031e+06
cmd,core_area_um2,6.16527e+06
cmd,die_area_um2,6.24186e+06
cmd,die_aspect,1.69279
cmd,excepted_endpoints,4780
cmd,exceptions,12
cmd,hold_slack_ns,0.036097
cmd,max_delays_ns,8.7
cmd,period_ns,8.7
cmd,power_mw,103.322
cmd,setup_slack_ns,0.068337
cmd,synth_cells,224525
cmd,timed_endpoints,67931
cmd,wire_length_um,1.01453e+07
