name,figure,value
bcdr,bench_cycles,175000
bcdr,bench_symbols_per_kcycle,11703
bcdr,bench_turnaround_cycles,4
bcdr,cell_area_um2,7496.54
bcdr,core_area_um2,17583.3
bcdr,die_area_um2,18769.9
bcdr,excepted_endpoints,344
bcdr,exceptions,14
bcdr,hold_slack_ns,0.005103
bcdr,max_delays_ns,0.941
bcdr,period_ns,0.941
bcdr,power_mw,38.3432
bcdr,setup_slack_ns,0.003606
bcdr,synth_cells,54794
bcdr,timed_endpoints,23762
bcdr,wire_length_um,234108
