name,figure,value
bcdr,bench_cycles,175000
bcdr,bench_symbols_per_kcycle,11703
bcdr,bench_turnaround_cycles,4
bcdr,cell_area_um2,7645.05
bcdr,core_area_um2,17583.3
bcdr,die_area_um2,18769.9
bcdr,excepted_endpoints,344
bcdr,exceptions,14
bcdr,hold_slack_ns,0.006071
bcdr,max_delays_ns,0.941
bcdr,period_ns,0.941
bcdr,power_mw,38.6127
bcdr,setup_slack_ns,0.004074
bcdr,synth_cells,55177
bcdr,timed_endpoints,23880
bcdr,wire_length_um,240693
