name,figure,value
sablefish,bench_cycles,67225
sablefish,bench_cycles_per_token,33189
sablefish,cell_area_um2,11019.2
sablefish,core_area_um2,21577.5
sablefish,die_area_um2,33753.3
sablefish,excepted_endpoints,420
sablefish,exceptions,14
sablefish,hold_slack_ns,0.007605
sablefish,max_delays_ns,1
sablefish,period_ns,1
sablefish,power_mw,53.8448
sablefish,setup_slack_ns,0.03548
sablefish,synth_cells,56033
sablefish,timed_endpoints,68966
sablefish,wire_length_um,512362
