name,figure,value
nahanni_adp,bench_axi_beats_per_cycle,1
nahanni_adp,bench_axi_latency_cycles,2
nahanni_adp,bench_drain_cycles,48
nahanni_adp,bench_samples_per_cycle,2
nahanni_adp,cell_area_um2,13594.5
nahanni_adp,core_area_um2,35701.8
nahanni_adp,die_area_um2,36545.1
nahanni_adp,excepted_endpoints,388
nahanni_adp,exceptions,20
nahanni_adp,hold_slack_ns,0.007787
nahanni_adp,max_delays_ns,16.3563
nahanni_adp,period_ns,0.68965
nahanni_adp,power_mw,167.871
nahanni_adp,setup_slack_ns,0.006052
nahanni_adp,synth_cells,75539
nahanni_adp,timed_endpoints,70231
nahanni_adp,wire_length_um,627503
nahanni_adp_t16,bench_axi_beats_per_cycle,1
nahanni_adp_t16,bench_axi_latency_cycles,2
nahanni_adp_t16,bench_drain_cycles,48
nahanni_adp_t16,bench_samples_per_cycle,2
nahanni_adp_t16,cell_area_um2,11498.4
nahanni_adp_t16,core_area_um2,30501.8
nahanni_adp_t16,die_area_um2,31281.7
nahanni_adp_t16,excepted_endpoints,388
nahanni_adp_t16,exceptions,20
nahanni_adp_t16,hold_slack_ns,0.007039
nahanni_adp_t16,max_delays_ns,16.3563
nahanni_adp_t16,period_ns,0.68965
nahanni_adp_t16,power_mw,148.928
nahanni_adp_t16,setup_slack_ns,0.007794
nahanni_adp_t16,synth_cells,65041
nahanni_adp_t16,timed_endpoints,60073
nahanni_adp_t16,wire_length_um,537824
