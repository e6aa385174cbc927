name,figure,value
calicut_npd,bench_decisions_per_cycle,1
calicut_npd,bench_latency_cycles,39
calicut_npd,bench_loop_cycles,12
calicut_npd,cell_area_um2,4529.26
calicut_npd,core_area_um2,18790.3
calicut_npd,die_area_um2,19424.2
calicut_npd,excepted_endpoints,1160
calicut_npd,exceptions,17
calicut_npd,hold_slack_ns,0.009169
calicut_npd,max_delays_ns,0.943
calicut_npd,period_ns,0.943
calicut_npd,power_mw,16.948
calicut_npd,setup_slack_ns,0.136241
calicut_npd,synth_cells,26471
calicut_npd,timed_endpoints,18234
calicut_npd,wire_length_um,204488
calicut_npd_eco1,bench_decisions_per_cycle,1
calicut_npd_eco1,bench_latency_cycles,39
calicut_npd_eco1,bench_loop_cycles,12
calicut_npd_eco1,cell_area_um2,4586.68
calicut_npd_eco1,core_area_um2,18790.3
calicut_npd_eco1,die_area_um2,19424.2
calicut_npd_eco1,excepted_endpoints,1160
calicut_npd_eco1,exceptions,17
calicut_npd_eco1,hold_slack_ns,0.010283
calicut_npd_eco1,max_delays_ns,0.943
calicut_npd_eco1,period_ns,0.943
calicut_npd_eco1,power_mw,28.5044
calicut_npd_eco1,setup_slack_ns,0.111655
calicut_npd_eco1,synth_cells,26673
calicut_npd_eco1,timed_endpoints,19290
calicut_npd_eco1,wire_length_um,204631
calicut_npd_eco2,bench_decisions_per_cycle,1
calicut_npd_eco2,bench_latency_cycles,39
calicut_npd_eco2,bench_loop_cycles,12
calicut_npd_eco2,cell_area_um2,4529.26
calicut_npd_eco2,core_area_um2,18790.3
calicut_npd_eco2,die_area_um2,19424.2
calicut_npd_eco2,excepted_endpoints,1164
calicut_npd_eco2,exceptions,19
calicut_npd_eco2,hold_slack_ns,0.009168
calicut_npd_eco2,max_delays_ns,0.943
calicut_npd_eco2,period_ns,0.943
calicut_npd_eco2,power_mw,16.9525
calicut_npd_eco2,setup_slack_ns,0.136005
calicut_npd_eco2,synth_cells,26588
calicut_npd_eco2,timed_endpoints,18246
calicut_npd_eco2,wire_length_um,204668
