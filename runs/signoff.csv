name,figure,value
nahanni_adp,bench_axi_beats_per_cycle,1
nahanni_adp,bench_axi_latency_cycles,2
nahanni_adp,bench_drain_cycles,48
nahanni_adp,bench_samples_per_cycle,2
nahanni_adp,cell_area_um2,13617.6
nahanni_adp,core_area_um2,35701.8
nahanni_adp,die_area_um2,36545.1
nahanni_adp,excepted_endpoints,388
nahanni_adp,exceptions,20
nahanni_adp,hold_slack_ns,0.007264
nahanni_adp,max_delays_ns,16.3563
nahanni_adp,period_ns,0.68965
nahanni_adp,power_mw,168.151
nahanni_adp,setup_slack_ns,0.012492
nahanni_adp,synth_cells,77342
nahanni_adp,timed_endpoints,70243
nahanni_adp,wire_length_um,636605
nahanni_adp_eco,bench_axi_beats_per_cycle,1
nahanni_adp_eco,bench_axi_latency_cycles,2
nahanni_adp_eco,bench_drain_cycles,48
nahanni_adp_eco,bench_samples_per_cycle,2
nahanni_adp_eco,cell_area_um2,13594.5
nahanni_adp_eco,core_area_um2,35701.8
nahanni_adp_eco,die_area_um2,36545.1
nahanni_adp_eco,excepted_endpoints,388
nahanni_adp_eco,exceptions,20
nahanni_adp_eco,hold_slack_ns,0.007868
nahanni_adp_eco,max_delays_ns,16.3563
nahanni_adp_eco,period_ns,0.68965
nahanni_adp_eco,power_mw,167.871
nahanni_adp_eco,setup_slack_ns,0.004796
nahanni_adp_eco,synth_cells,77168
nahanni_adp_eco,timed_endpoints,70231
nahanni_adp_eco,wire_length_um,627861
nahanni_adp_t16,bench_axi_beats_per_cycle,1
nahanni_adp_t16,bench_axi_latency_cycles,2
nahanni_adp_t16,bench_drain_cycles,48
nahanni_adp_t16,bench_samples_per_cycle,2
nahanni_adp_t16,cell_area_um2,11361.6
nahanni_adp_t16,core_area_um2,30501.8
nahanni_adp_t16,die_area_um2,31281.7
nahanni_adp_t16,excepted_endpoints,388
nahanni_adp_t16,exceptions,20
nahanni_adp_t16,hold_slack_ns,0.007342
nahanni_adp_t16,max_delays_ns,16.3563
nahanni_adp_t16,period_ns,0.68965
nahanni_adp_t16,power_mw,147.789
nahanni_adp_t16,setup_slack_ns,0.011369
nahanni_adp_t16,synth_cells,65153
nahanni_adp_t16,timed_endpoints,60081
nahanni_adp_t16,wire_length_um,540248
nahanni_adp_t16_eco,bench_axi_beats_per_cycle,1
nahanni_adp_t16_eco,bench_axi_latency_cycles,2
nahanni_adp_t16_eco,bench_drain_cycles,48
nahanni_adp_t16_eco,bench_samples_per_cycle,2
nahanni_adp_t16_eco,cell_area_um2,11498.4
nahanni_adp_t16_eco,core_area_um2,30501.8
nahanni_adp_t16_eco,die_area_um2,31281.7
nahanni_adp_t16_eco,excepted_endpoints,388
nahanni_adp_t16_eco,exceptions,20
nahanni_adp_t16_eco,hold_slack_ns,0.007039
nahanni_adp_t16_eco,max_delays_ns,16.3563
nahanni_adp_t16_eco,period_ns,0.68965
nahanni_adp_t16_eco,power_mw,148.928
nahanni_adp_t16_eco,setup_slack_ns,0.007794
nahanni_adp_t16_eco,synth_cells,64521
nahanni_adp_t16_eco,timed_endpoints,60073
nahanni_adp_t16_eco,wire_length_um,538116
