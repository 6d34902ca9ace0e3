name,figure,value
hron_mmu,bench_bist_cycles,5141
hron_mmu,bench_cycles,4396
hron_mmu,bench_hit_latency_cycles,7
hron_mmu,bench_lookup_rate_pct,100
hron_mmu,bench_snoop_rate_pct,100
hron_mmu,cell_area_um2,11891.7
hron_mmu,core_area_um2,35653.4
hron_mmu,die_area_um2,36496.4
hron_mmu,excepted_endpoints,364
hron_mmu,exceptions,16
hron_mmu,hold_slack_ns,0.012184
hron_mmu,max_delays_ns,12.083
hron_mmu,period_ns,0.833
hron_mmu,power_mw,122.83
hron_mmu,setup_slack_ns,0.068932
hron_mmu,synth_cells,61958
hron_mmu,timed_endpoints,103606
hron_mmu,wire_length_um,612754
hron_mmu8,bench_bist_cycles,5141
hron_mmu8,bench_cycles,5755
hron_mmu8,bench_hit_latency_cycles,7
hron_mmu8,bench_lookup_rate_pct,100
hron_mmu8,bench_snoop_rate_pct,100
hron_mmu8,cell_area_um2,15921.5
hron_mmu8,core_area_um2,41380.3
hron_mmu8,die_area_um2,42287.9
hron_mmu8,excepted_endpoints,396
hron_mmu8,exceptions,16
hron_mmu8,hold_slack_ns,0.014663
hron_mmu8,max_delays_ns,12.083
hron_mmu8,period_ns,0.833
hron_mmu8,power_mw,153.771
hron_mmu8,setup_slack_ns,0.04078
hron_mmu8,synth_cells,78728
hron_mmu8,timed_endpoints,140002
hron_mmu8,wire_length_um,858292
hron_mmu8_eco1,bench_bist_cycles,5141
hron_mmu8_eco1,bench_cycles,5755
hron_mmu8_eco1,bench_hit_latency_cycles,7
hron_mmu8_eco1,bench_inhibit_hit_latency_cycles,7
hron_mmu8_eco1,bench_inhibit_lookup_rate_pct,100
hron_mmu8_eco1,bench_inhibit_snoop_rate_pct,100
hron_mmu8_eco1,bench_lookup_rate_pct,100
hron_mmu8_eco1,bench_snoop_rate_pct,100
hron_mmu8_eco1,cell_area_um2,15932.4
hron_mmu8_eco1,core_area_um2,41380.3
hron_mmu8_eco1,die_area_um2,42287.9
hron_mmu8_eco1,excepted_endpoints,400
hron_mmu8_eco1,exceptions,16
hron_mmu8_eco1,hold_slack_ns,0.01043
hron_mmu8_eco1,max_delays_ns,12.083
hron_mmu8_eco1,period_ns,0.833
hron_mmu8_eco1,power_mw,153.784
hron_mmu8_eco1,setup_slack_ns,0.040694
hron_mmu8_eco1,synth_cells,78900
hron_mmu8_eco1,timed_endpoints,140020
hron_mmu8_eco1,wire_length_um,860182
hron_mmu8_eco2,bench_bist_cycles,5141
hron_mmu8_eco2,bench_cycles,5755
hron_mmu8_eco2,bench_hit_latency_cycles,7
hron_mmu8_eco2,bench_inhibit_hit_latency_cycles,7
hron_mmu8_eco2,bench_inhibit_lookup_rate_pct,100
hron_mmu8_eco2,bench_inhibit_snoop_rate_pct,100
hron_mmu8_eco2,bench_lookup_rate_pct,100
hron_mmu8_eco2,bench_snoop_rate_pct,100
hron_mmu8_eco2,cell_area_um2,15250.4
hron_mmu8_eco2,core_area_um2,41380.3
hron_mmu8_eco2,die_area_um2,42287.9
hron_mmu8_eco2,excepted_endpoints,400
hron_mmu8_eco2,exceptions,16
hron_mmu8_eco2,hold_slack_ns,0.010357
hron_mmu8_eco2,max_delays_ns,12.083
hron_mmu8_eco2,period_ns,0.833
hron_mmu8_eco2,power_mw,153.686
hron_mmu8_eco2,setup_slack_ns,0.035831
hron_mmu8_eco2,synth_cells,78731
hron_mmu8_eco2,timed_endpoints,140308
hron_mmu8_eco2,wire_length_um,820906
hron_mmu8_eco3,bench_bist_cycles,5141
hron_mmu8_eco3,bench_cycles,5755
hron_mmu8_eco3,bench_hit_latency_cycles,7
hron_mmu8_eco3,bench_inhibit_hit_latency_cycles,7
hron_mmu8_eco3,bench_inhibit_lookup_rate_pct,100
hron_mmu8_eco3,bench_inhibit_snoop_rate_pct,100
hron_mmu8_eco3,bench_lookup_rate_pct,100
hron_mmu8_eco3,bench_snoop_rate_pct,100
hron_mmu8_eco3,cell_area_um2,15263
hron_mmu8_eco3,core_area_um2,41380.3
hron_mmu8_eco3,die_area_um2,42287.9
hron_mmu8_eco3,excepted_endpoints,400
hron_mmu8_eco3,exceptions,16
hron_mmu8_eco3,hold_slack_ns,0.008501
hron_mmu8_eco3,max_delays_ns,12.083
hron_mmu8_eco3,period_ns,0.833
hron_mmu8_eco3,power_mw,153.874
hron_mmu8_eco3,setup_slack_ns,0.071909
hron_mmu8_eco3,synth_cells,78195
hron_mmu8_eco3,timed_endpoints,140356
hron_mmu8_eco3,wire_length_um,876883
hron_mmu8_eco4,bench_bist_cycles,5141
hron_mmu8_eco4,bench_cycles,5755
hron_mmu8_eco4,bench_hit_latency_cycles,7
hron_mmu8_eco4,bench_inhibit_hit_latency_cycles,7
hron_mmu8_eco4,bench_inhibit_lookup_rate_pct,100
hron_mmu8_eco4,bench_inhibit_snoop_rate_pct,100
hron_mmu8_eco4,bench_lookup_rate_pct,100
hron_mmu8_eco4,bench_snoop_rate_pct,100
hron_mmu8_eco4,cell_area_um2,15204.3
hron_mmu8_eco4,core_area_um2,41380.3
hron_mmu8_eco4,die_area_um2,42287.9
hron_mmu8_eco4,excepted_endpoints,400
hron_mmu8_eco4,exceptions,16
hron_mmu8_eco4,hold_slack_ns,0.008023
hron_mmu8_eco4,max_delays_ns,12.083
hron_mmu8_eco4,period_ns,0.833
hron_mmu8_eco4,power_mw,154.211
hron_mmu8_eco4,setup_slack_ns,0.029464
hron_mmu8_eco4,synth_cells,79346
hron_mmu8_eco4,timed_endpoints,140362
hron_mmu8_eco4,wire_length_um,895000
hron_mmu8_layout2,bench_bist_cycles,5141
hron_mmu8_layout2,bench_cycles,5755
hron_mmu8_layout2,bench_hit_latency_cycles,7
hron_mmu8_layout2,bench_inhibit_hit_latency_cycles,7
hron_mmu8_layout2,bench_inhibit_lookup_rate_pct,100
hron_mmu8_layout2,bench_inhibit_snoop_rate_pct,100
hron_mmu8_layout2,bench_lookup_rate_pct,100
hron_mmu8_layout2,bench_snoop_rate_pct,100
hron_mmu8_layout2,cell_area_um2,15248.7
hron_mmu8_layout2,core_area_um2,41380.3
hron_mmu8_layout2,die_area_um2,42287.9
hron_mmu8_layout2,excepted_endpoints,400
hron_mmu8_layout2,exceptions,16
hron_mmu8_layout2,hold_slack_ns,0.008275
hron_mmu8_layout2,max_delays_ns,12.083
hron_mmu8_layout2,period_ns,0.833
hron_mmu8_layout2,power_mw,154.056
hron_mmu8_layout2,setup_slack_ns,0.043095
hron_mmu8_layout2,synth_cells,78900
hron_mmu8_layout2,timed_endpoints,140020
hron_mmu8_layout2,wire_length_um,827302
hron_mmu_eco1,bench_bist_cycles,5141
hron_mmu_eco1,bench_cycles,4396
hron_mmu_eco1,bench_hit_latency_cycles,7
hron_mmu_eco1,bench_lookup_rate_pct,100
hron_mmu_eco1,bench_snoop_rate_pct,100
hron_mmu_eco1,cell_area_um2,11973.3
hron_mmu_eco1,core_area_um2,35653.4
hron_mmu_eco1,die_area_um2,36496.4
hron_mmu_eco1,excepted_endpoints,364
hron_mmu_eco1,exceptions,16
hron_mmu_eco1,hold_slack_ns,0.011228
hron_mmu_eco1,max_delays_ns,12.083
hron_mmu_eco1,period_ns,0.833
hron_mmu_eco1,power_mw,123.034
hron_mmu_eco1,setup_slack_ns,0.081004
hron_mmu_eco1,synth_cells,62393
hron_mmu_eco1,timed_endpoints,103894
hron_mmu_eco1,wire_length_um,615761
hron_mmu_eco2,bench_bist_cycles,5141
hron_mmu_eco2,bench_cycles,4396
hron_mmu_eco2,bench_hit_latency_cycles,7
hron_mmu_eco2,bench_lookup_rate_pct,100
hron_mmu_eco2,bench_snoop_rate_pct,100
hron_mmu_eco2,cell_area_um2,12063.5
hron_mmu_eco2,core_area_um2,35653.4
hron_mmu_eco2,die_area_um2,36496.4
hron_mmu_eco2,excepted_endpoints,364
hron_mmu_eco2,exceptions,16
hron_mmu_eco2,hold_slack_ns,0.012344
hron_mmu_eco2,max_delays_ns,12.083
hron_mmu_eco2,period_ns,0.833
hron_mmu_eco2,power_mw,123.207
hron_mmu_eco2,setup_slack_ns,0.056743
hron_mmu_eco2,synth_cells,64173
hron_mmu_eco2,timed_endpoints,103942
hron_mmu_eco2,wire_length_um,624068
hron_mmu_eco3,bench_bist_cycles,5141
hron_mmu_eco3,bench_cycles,4396
hron_mmu_eco3,bench_hit_latency_cycles,7
hron_mmu_eco3,bench_lookup_rate_pct,100
hron_mmu_eco3,bench_snoop_rate_pct,100
hron_mmu_eco3,cell_area_um2,11936.7
hron_mmu_eco3,core_area_um2,35653.4
hron_mmu_eco3,die_area_um2,36496.4
hron_mmu_eco3,excepted_endpoints,364
hron_mmu_eco3,exceptions,16
hron_mmu_eco3,hold_slack_ns,0.012067
hron_mmu_eco3,max_delays_ns,12.083
hron_mmu_eco3,period_ns,0.833
hron_mmu_eco3,power_mw,122.949
hron_mmu_eco3,setup_slack_ns,0.036067
hron_mmu_eco3,synth_cells,62323
hron_mmu_eco3,timed_endpoints,103948
hron_mmu_eco3,wire_length_um,606856
