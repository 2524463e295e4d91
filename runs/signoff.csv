name,figure,value
bcdr,bench_cycles,175000
bcdr,bench_symbols_per_kcycle,11703
bcdr,bench_turnaround_cycles,4
bcdr,cell_area_um2,7495.68
bcdr,core_area_um2,17583.3
bcdr,die_area_um2,18769.9
bcdr,excepted_endpoints,344
bcdr,exceptions,14
bcdr,hold_slack_ns,0.004619
bcdr,max_delays_ns,0.941
bcdr,period_ns,0.941
bcdr,power_mw,38.3404
bcdr,setup_slack_ns,0.006497
bcdr,synth_cells,54794
bcdr,timed_endpoints,23762
bcdr,wire_length_um,234108
