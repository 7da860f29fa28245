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
sablefish_g1100,bench_cycles,67261
sablefish_g1100,bench_cycles_per_token,33189
sablefish_g1100,cell_area_um2,11243.8
sablefish_g1100,core_area_um2,21577.5
sablefish_g1100,die_area_um2,33753.3
sablefish_g1100,excepted_endpoints,424
sablefish_g1100,exceptions,14
sablefish_g1100,hold_slack_ns,0.007684
sablefish_g1100,max_delays_ns,0.909
sablefish_g1100,period_ns,0.909
sablefish_g1100,power_mw,59.947
sablefish_g1100,setup_slack_ns,0.03494
sablefish_g1100,synth_cells,56418
sablefish_g1100,timed_endpoints,68986
sablefish_g1100,wire_length_um,519449
sablefish_g1100_eco2,bench_cycles,67261
sablefish_g1100_eco2,bench_cycles_per_token,33189
sablefish_g1100_eco2,cell_area_um2,11243.8
sablefish_g1100_eco2,core_area_um2,21577.5
sablefish_g1100_eco2,die_area_um2,33753.3
sablefish_g1100_eco2,excepted_endpoints,424
sablefish_g1100_eco2,exceptions,14
sablefish_g1100_eco2,hold_slack_ns,0.007693
sablefish_g1100_eco2,max_delays_ns,0.909
sablefish_g1100_eco2,period_ns,0.909
sablefish_g1100_eco2,power_mw,59.9477
sablefish_g1100_eco2,setup_slack_ns,0.03494
sablefish_g1100_eco2,synth_cells,56174
sablefish_g1100_eco2,timed_endpoints,68988
sablefish_g1100_eco2,wire_length_um,519711
sablefish_g1100_lp,bench_cycles,67261
sablefish_g1100_lp,bench_cycles_per_token,33189
sablefish_g1100_lp,cell_area_um2,11181.5
sablefish_g1100_lp,core_area_um2,21577.5
sablefish_g1100_lp,die_area_um2,33753.3
sablefish_g1100_lp,excepted_endpoints,424
sablefish_g1100_lp,exceptions,14
sablefish_g1100_lp,hold_slack_ns,0.006316
sablefish_g1100_lp,max_delays_ns,0.909
sablefish_g1100_lp,period_ns,0.909
sablefish_g1100_lp,power_mw,54.8011
sablefish_g1100_lp,setup_slack_ns,0.027397
sablefish_g1100_lp,synth_cells,56294
sablefish_g1100_lp,timed_endpoints,69206
sablefish_g1100_lp,wire_length_um,572495
sablefish_g1100_wide,bench_cycles,67269
sablefish_g1100_wide,bench_cycles_per_token,33189
sablefish_g1100_wide,cell_area_um2,11065.5
sablefish_g1100_wide,core_area_um2,21577.5
sablefish_g1100_wide,die_area_um2,33753.3
sablefish_g1100_wide,excepted_endpoints,432
sablefish_g1100_wide,exceptions,14
sablefish_g1100_wide,hold_slack_ns,0.007481
sablefish_g1100_wide,max_delays_ns,0.909
sablefish_g1100_wide,period_ns,0.909
sablefish_g1100_wide,power_mw,49.1469
sablefish_g1100_wide,setup_slack_ns,0.031137
sablefish_g1100_wide,synth_cells,56732
sablefish_g1100_wide,timed_endpoints,68888
sablefish_g1100_wide,wire_length_um,597597
