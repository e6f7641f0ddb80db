name,figure,value
lamoni_encap,bench_passes_per_cycle,1
lamoni_encap,bench_single_layer_latency_cycles,8
lamoni_encap,cell_area_um2,10452.3
lamoni_encap,core_area_um2,83172.8
lamoni_encap,die_area_um2,85753.3
lamoni_encap,excepted_endpoints,2128
lamoni_encap,exceptions,10
lamoni_encap,hold_slack_ns,0.007375
lamoni_encap,max_delays_ns,1
lamoni_encap,period_ns,1
lamoni_encap,power_mw,135.299
lamoni_encap,setup_slack_ns,-0.023576
lamoni_encap,synth_cells,54607
lamoni_encap,timed_endpoints,57535
lamoni_encap,wire_length_um,1.41794e+06
lamoni_encap_eco1,bench_passes_per_cycle,1
lamoni_encap_eco1,bench_single_layer_latency_cycles,8
lamoni_encap_eco1,cell_area_um2,10452.3
lamoni_encap_eco1,core_area_um2,83172.8
lamoni_encap_eco1,die_area_um2,85753.3
lamoni_encap_eco1,excepted_endpoints,2128
lamoni_encap_eco1,exceptions,10
lamoni_encap_eco1,hold_slack_ns,0.009125
lamoni_encap_eco1,max_delays_ns,1
lamoni_encap_eco1,period_ns,1
lamoni_encap_eco1,power_mw,135.299
lamoni_encap_eco1,setup_slack_ns,-0.023576
lamoni_encap_eco1,synth_cells,54607
lamoni_encap_eco1,timed_endpoints,57535
lamoni_encap_eco1,wire_length_um,1.41794e+06
