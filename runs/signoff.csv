name,figure,value
rep,bench_alias_latency_cycles,6
rep,bench_cycles,4107
rep,bench_groups_per_100_cycles,100
rep,cell_area_um2,11465.7
rep,core_area_um2,27891
rep,die_area_um2,29393.3
rep,excepted_endpoints,0
rep,exceptions,4
rep,hold_slack_ns,-0.004637
rep,period_ns,1.1765
rep,power_mw,55.4253
rep,setup_slack_ns,-0.031451
rep,synth_cells,67581
rep,timed_endpoints,39692
rep,wire_length_um,917940
