name,figure,value
cmd,bench_map_latency_cycles,14
cmd,bench_sweep_cycles,4096
cmd,cell_area_um2,2.22977e+06
cmd,core_area_um2,6.16527e+06
cmd,die_area_um2,6.24186e+06
cmd,die_aspect,1.69279
cmd,excepted_endpoints,4782
cmd,exceptions,12
cmd,hold_slack_ns,0.051751
cmd,max_delays_ns,8.7
cmd,period_ns,8.7
cmd,power_mw,108.96
cmd,setup_slack_ns,0.105303
cmd,synth_cells,240928
cmd,timed_endpoints,72548
cmd,wire_length_um,9.94166e+06
