name,figure,value
sablefish,bench_cycles,67240
sablefish,bench_cycles_per_token,33195
sablefish,cell_area_um2,11456.8
sablefish,core_area_um2,21577.5
sablefish,die_area_um2,33753.3
sablefish,excepted_endpoints,420
sablefish,exceptions,14
sablefish,hold_slack_ns,0.002336
sablefish,max_delays_ns,1
sablefish,period_ns,1
sablefish,power_mw,54.0761
sablefish,setup_slack_ns,0.050177
sablefish,synth_cells,55870
sablefish,timed_endpoints,68942
sablefish,wire_length_um,495142
