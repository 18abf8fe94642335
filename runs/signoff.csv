name,figure,value
nahanni_adp,bench_axi_beats_per_cycle,1
nahanni_adp,bench_axi_latency_cycles,2
nahanni_adp,bench_drain_cycles,48
nahanni_adp,bench_samples_per_cycle,2
nahanni_adp,cell_area_um2,14009
nahanni_adp,core_area_um2,35701.8
nahanni_adp,die_area_um2,36545.1
nahanni_adp,excepted_endpoints,388
nahanni_adp,exceptions,20
nahanni_adp,hold_slack_ns,0.005986
nahanni_adp,max_delays_ns,16.3563
nahanni_adp,period_ns,0.68965
nahanni_adp,power_mw,179.52
nahanni_adp,setup_slack_ns,0.009193
nahanni_adp,synth_cells,83077
nahanni_adp,timed_endpoints,69959
nahanni_adp,wire_length_um,657156
nahanni_adp_eco,bench_axi_beats_per_cycle,1
nahanni_adp_eco,bench_axi_latency_cycles,2
nahanni_adp_eco,bench_drain_cycles,48
nahanni_adp_eco,bench_samples_per_cycle,2
nahanni_adp_eco,cell_area_um2,14009.1
nahanni_adp_eco,core_area_um2,35701.8
nahanni_adp_eco,die_area_um2,36545.1
nahanni_adp_eco,excepted_endpoints,388
nahanni_adp_eco,exceptions,20
nahanni_adp_eco,hold_slack_ns,0.005986
nahanni_adp_eco,max_delays_ns,16.3563
nahanni_adp_eco,period_ns,0.68965
nahanni_adp_eco,power_mw,179.52
nahanni_adp_eco,setup_slack_ns,0.009193
nahanni_adp_eco,synth_cells,78540
nahanni_adp_eco,timed_endpoints,69959
nahanni_adp_eco,wire_length_um,657157
nahanni_adp_eco12,bench_axi_beats_per_cycle,1
nahanni_adp_eco12,bench_axi_latency_cycles,2
nahanni_adp_eco12,bench_drain_cycles,48
nahanni_adp_eco12,bench_samples_per_cycle,2
nahanni_adp_eco12,cell_area_um2,14009.2
nahanni_adp_eco12,core_area_um2,35701.8
nahanni_adp_eco12,die_area_um2,36545.1
nahanni_adp_eco12,excepted_endpoints,388
nahanni_adp_eco12,exceptions,20
nahanni_adp_eco12,hold_slack_ns,0.005986
nahanni_adp_eco12,max_delays_ns,16.3563
nahanni_adp_eco12,period_ns,0.68965
nahanni_adp_eco12,power_mw,179.521
nahanni_adp_eco12,setup_slack_ns,0.009193
nahanni_adp_eco12,synth_cells,78054
nahanni_adp_eco12,timed_endpoints,69959
nahanni_adp_eco12,wire_length_um,657217
