name,figure,value
calicut_npd,bench_decisions_per_cycle,1
calicut_npd,bench_latency_cycles,39
calicut_npd,bench_loop_cycles,12
calicut_npd,cell_area_um2,4560.26
calicut_npd,core_area_um2,18790.3
calicut_npd,die_area_um2,19424.2
calicut_npd,excepted_endpoints,10272
calicut_npd,exceptions,21
calicut_npd,hold_slack_ns,0.01336
calicut_npd,max_delays_ns,10.943
calicut_npd,period_ns,0.714
calicut_npd,power_mw,20.7875
calicut_npd,setup_slack_ns,0.024877
calicut_npd,synth_cells,26599
calicut_npd,timed_endpoints,23888
calicut_npd,wire_length_um,214974
calicut_npd_compact,bench_decisions_per_cycle,1
calicut_npd_compact,bench_latency_cycles,39
calicut_npd_compact,bench_loop_cycles,12
calicut_npd_compact,cell_area_um2,4575.87
calicut_npd_compact,core_area_um2,16448
calicut_npd_compact,die_area_um2,17029.4
calicut_npd_compact,excepted_endpoints,10272
calicut_npd_compact,exceptions,21
calicut_npd_compact,hold_slack_ns,0.010724
calicut_npd_compact,max_delays_ns,10.943
calicut_npd_compact,period_ns,0.714
calicut_npd_compact,power_mw,21.177
calicut_npd_compact,setup_slack_ns,0.023743
calicut_npd_compact,synth_cells,26599
calicut_npd_compact,timed_endpoints,23888
calicut_npd_compact,wire_length_um,217177
calicut_npd_compact_ss,bench_decisions_per_cycle,1
calicut_npd_compact_ss,bench_latency_cycles,39
calicut_npd_compact_ss,bench_loop_cycles,12
calicut_npd_compact_ss,cell_area_um2,4575.87
calicut_npd_compact_ss,core_area_um2,16448
calicut_npd_compact_ss,die_area_um2,17029.4
calicut_npd_compact_ss,excepted_endpoints,10272
calicut_npd_compact_ss,exceptions,21
calicut_npd_compact_ss,hold_slack_ns,0.010724
calicut_npd_compact_ss,max_delays_ns,10.943
calicut_npd_compact_ss,period_ns,0.714
calicut_npd_compact_ss,power_mw,18.9983
calicut_npd_compact_ss,setup_slack_ns,0.023743
calicut_npd_compact_ss,synth_cells,26599
calicut_npd_compact_ss,timed_endpoints,23888
calicut_npd_compact_ss,wire_length_um,217177
calicut_npd_compact_standard,bench_decisions_per_cycle,1
calicut_npd_compact_standard,bench_latency_cycles,39
calicut_npd_compact_standard,bench_loop_cycles,12
calicut_npd_compact_standard,cell_area_um2,4575.87
calicut_npd_compact_standard,core_area_um2,16448
calicut_npd_compact_standard,die_area_um2,17029.4
calicut_npd_compact_standard,excepted_endpoints,10272
calicut_npd_compact_standard,exceptions,21
calicut_npd_compact_standard,hold_slack_ns,0.010724
calicut_npd_compact_standard,max_delays_ns,10.943
calicut_npd_compact_standard,period_ns,0.943
calicut_npd_compact_standard,power_mw,17.4116
calicut_npd_compact_standard,setup_slack_ns,0.139142
calicut_npd_compact_standard,synth_cells,26599
calicut_npd_compact_standard,timed_endpoints,23888
calicut_npd_compact_standard,wire_length_um,217177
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
calicut_npd_ss,bench_decisions_per_cycle,1
calicut_npd_ss,bench_latency_cycles,39
calicut_npd_ss,bench_loop_cycles,12
calicut_npd_ss,cell_area_um2,4560.26
calicut_npd_ss,core_area_um2,18790.3
calicut_npd_ss,die_area_um2,19424.2
calicut_npd_ss,excepted_endpoints,10272
calicut_npd_ss,exceptions,21
calicut_npd_ss,hold_slack_ns,0.01336
calicut_npd_ss,max_delays_ns,10.943
calicut_npd_ss,period_ns,0.714
calicut_npd_ss,power_mw,18.6971
calicut_npd_ss,setup_slack_ns,0.024877
calicut_npd_ss,synth_cells,26599
calicut_npd_ss,timed_endpoints,23888
calicut_npd_ss,wire_length_um,214974
calicut_npd_standard,bench_decisions_per_cycle,1
calicut_npd_standard,bench_latency_cycles,39
calicut_npd_standard,bench_loop_cycles,12
calicut_npd_standard,cell_area_um2,4560.26
calicut_npd_standard,core_area_um2,18790.3
calicut_npd_standard,die_area_um2,19424.2
calicut_npd_standard,excepted_endpoints,10272
calicut_npd_standard,exceptions,21
calicut_npd_standard,hold_slack_ns,0.01336
calicut_npd_standard,max_delays_ns,10.943
calicut_npd_standard,period_ns,0.943
calicut_npd_standard,power_mw,17.1151
calicut_npd_standard,setup_slack_ns,0.140308
calicut_npd_standard,synth_cells,26599
calicut_npd_standard,timed_endpoints,23888
calicut_npd_standard,wire_length_um,214974
calicut_npd_wide,bench_decisions_per_cycle,1
calicut_npd_wide,bench_latency_cycles,39
calicut_npd_wide,bench_loop_cycles,12
calicut_npd_wide,cell_area_um2,4612.88
calicut_npd_wide,core_area_um2,18790.3
calicut_npd_wide,die_area_um2,19424.2
calicut_npd_wide,excepted_endpoints,11282
calicut_npd_wide,exceptions,22
calicut_npd_wide,hold_slack_ns,0.012833
calicut_npd_wide,max_delays_ns,10.943
calicut_npd_wide,period_ns,0.714
calicut_npd_wide,power_mw,22.2275
calicut_npd_wide,setup_slack_ns,0.029577
calicut_npd_wide,synth_cells,26901
calicut_npd_wide,timed_endpoints,23837
calicut_npd_wide,wire_length_um,215715
calicut_npd_wide41,bench_decisions_per_cycle,1
calicut_npd_wide41,bench_latency_cycles,39
calicut_npd_wide41,bench_loop_cycles,12
calicut_npd_wide41,cell_area_um2,4592.67
calicut_npd_wide41,core_area_um2,18790.3
calicut_npd_wide41,die_area_um2,19424.2
calicut_npd_wide41,excepted_endpoints,11258
calicut_npd_wide41,exceptions,22
calicut_npd_wide41,hold_slack_ns,0.013684
calicut_npd_wide41,max_delays_ns,10.943
calicut_npd_wide41,period_ns,0.714
calicut_npd_wide41,power_mw,22.1799
calicut_npd_wide41,setup_slack_ns,0.025109
calicut_npd_wide41,synth_cells,26832
calicut_npd_wide41,timed_endpoints,23797
calicut_npd_wide41,wire_length_um,213449
calicut_npd_wide41_ss,bench_decisions_per_cycle,1
calicut_npd_wide41_ss,bench_latency_cycles,39
calicut_npd_wide41_ss,bench_loop_cycles,12
calicut_npd_wide41_ss,cell_area_um2,4592.67
calicut_npd_wide41_ss,core_area_um2,18790.3
calicut_npd_wide41_ss,die_area_um2,19424.2
calicut_npd_wide41_ss,excepted_endpoints,11258
calicut_npd_wide41_ss,exceptions,22
calicut_npd_wide41_ss,hold_slack_ns,0.013684
calicut_npd_wide41_ss,max_delays_ns,10.943
calicut_npd_wide41_ss,period_ns,0.714
calicut_npd_wide41_ss,power_mw,20.1224
calicut_npd_wide41_ss,setup_slack_ns,0.025109
calicut_npd_wide41_ss,synth_cells,26832
calicut_npd_wide41_ss,timed_endpoints,23797
calicut_npd_wide41_ss,wire_length_um,213449
calicut_npd_wide41_standard,bench_decisions_per_cycle,1
calicut_npd_wide41_standard,bench_latency_cycles,39
calicut_npd_wide41_standard,bench_loop_cycles,12
calicut_npd_wide41_standard,cell_area_um2,4592.67
calicut_npd_wide41_standard,core_area_um2,18790.3
calicut_npd_wide41_standard,die_area_um2,19424.2
calicut_npd_wide41_standard,excepted_endpoints,11258
calicut_npd_wide41_standard,exceptions,22
calicut_npd_wide41_standard,hold_slack_ns,0.013684
calicut_npd_wide41_standard,max_delays_ns,10.943
calicut_npd_wide41_standard,period_ns,0.943
calicut_npd_wide41_standard,power_mw,16.9466
calicut_npd_wide41_standard,setup_slack_ns,0.141295
calicut_npd_wide41_standard,synth_cells,26832
calicut_npd_wide41_standard,timed_endpoints,23797
calicut_npd_wide41_standard,wire_length_um,213449
calicut_npd_wide_ss,bench_decisions_per_cycle,1
calicut_npd_wide_ss,bench_latency_cycles,39
calicut_npd_wide_ss,bench_loop_cycles,12
calicut_npd_wide_ss,cell_area_um2,4612.88
calicut_npd_wide_ss,core_area_um2,18790.3
calicut_npd_wide_ss,die_area_um2,19424.2
calicut_npd_wide_ss,excepted_endpoints,11282
calicut_npd_wide_ss,exceptions,22
calicut_npd_wide_ss,hold_slack_ns,0.012833
calicut_npd_wide_ss,max_delays_ns,10.943
calicut_npd_wide_ss,period_ns,0.714
calicut_npd_wide_ss,power_mw,20.2684
calicut_npd_wide_ss,setup_slack_ns,0.029577
calicut_npd_wide_ss,synth_cells,26901
calicut_npd_wide_ss,timed_endpoints,23837
calicut_npd_wide_ss,wire_length_um,215715
calicut_npd_wide_standard,bench_decisions_per_cycle,1
calicut_npd_wide_standard,bench_latency_cycles,39
calicut_npd_wide_standard,bench_loop_cycles,12
calicut_npd_wide_standard,cell_area_um2,4612.88
calicut_npd_wide_standard,core_area_um2,18790.3
calicut_npd_wide_standard,die_area_um2,19424.2
calicut_npd_wide_standard,excepted_endpoints,11282
calicut_npd_wide_standard,exceptions,22
calicut_npd_wide_standard,hold_slack_ns,0.012833
calicut_npd_wide_standard,max_delays_ns,10.943
calicut_npd_wide_standard,period_ns,0.943
calicut_npd_wide_standard,power_mw,16.9851
calicut_npd_wide_standard,setup_slack_ns,0.145082
calicut_npd_wide_standard,synth_cells,26901
calicut_npd_wide_standard,timed_endpoints,23837
calicut_npd_wide_standard,wire_length_um,215715
