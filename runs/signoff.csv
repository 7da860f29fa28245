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
sablefish_eco1,bench_cycles,67225
sablefish_eco1,bench_cycles_per_token,33189
sablefish_eco1,cell_area_um2,11029.5
sablefish_eco1,core_area_um2,21577.5
sablefish_eco1,die_area_um2,33753.3
sablefish_eco1,excepted_endpoints,424
sablefish_eco1,exceptions,14
sablefish_eco1,hold_slack_ns,0.007503
sablefish_eco1,max_delays_ns,1
sablefish_eco1,period_ns,1
sablefish_eco1,power_mw,53.8513
sablefish_eco1,setup_slack_ns,0.034463
sablefish_eco1,synth_cells,55888
sablefish_eco1,timed_endpoints,68986
sablefish_eco1,wire_length_um,513794
