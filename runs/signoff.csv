name,figure,value
tsn_bridge,bench_cut_through_jitter_cycles,0.55
tsn_bridge,bench_cut_through_latency_cycles,36.23
tsn_bridge,bench_frame_interval_cycles,84
tsn_bridge,cell_area_um2,1.67564e+06
tsn_bridge,core_area_um2,4.60712e+06
tsn_bridge,die_area_um2,4.70717e+06
tsn_bridge,excepted_endpoints,2150
tsn_bridge,exceptions,19
tsn_bridge,hold_slack_ns,0.002058
tsn_bridge,max_delays_ns,10
tsn_bridge,multicycles,-1
tsn_bridge,period_ns,8
tsn_bridge,power_mw,63.5501
tsn_bridge,setup_slack_ns,0.122198
tsn_bridge,synth_cells,72216
tsn_bridge,timed_endpoints,79113
tsn_bridge,wire_length_um,6.00461e+06
tsn_bridge_eco,bench_cut_through_jitter_cycles,0.55
tsn_bridge_eco,bench_cut_through_latency_cycles,36.23
tsn_bridge_eco,bench_frame_interval_cycles,84
tsn_bridge_eco,cell_area_um2,1.58522e+06
tsn_bridge_eco,core_area_um2,4.60712e+06
tsn_bridge_eco,die_area_um2,4.70717e+06
tsn_bridge_eco,excepted_endpoints,2144
tsn_bridge_eco,exceptions,19
tsn_bridge_eco,hold_slack_ns,0.076314
tsn_bridge_eco,max_delays_ns,10
tsn_bridge_eco,multicycles,-1
tsn_bridge_eco,period_ns,8
tsn_bridge_eco,power_mw,62.205
tsn_bridge_eco,setup_slack_ns,0.124953
tsn_bridge_eco,synth_cells,65493
tsn_bridge_eco,timed_endpoints,73924
tsn_bridge_eco,wire_length_um,5.72106e+06
tsn_bridge_spares,bench_cut_through_jitter_cycles,0.55
tsn_bridge_spares,bench_cut_through_latency_cycles,36.23
tsn_bridge_spares,bench_frame_interval_cycles,84
tsn_bridge_spares,cell_area_um2,1.70027e+06
tsn_bridge_spares,core_area_um2,4.60712e+06
tsn_bridge_spares,die_area_um2,4.70717e+06
tsn_bridge_spares,excepted_endpoints,2150
tsn_bridge_spares,exceptions,19
tsn_bridge_spares,hold_slack_ns,0.00201
tsn_bridge_spares,max_delays_ns,10
tsn_bridge_spares,multicycles,-1
tsn_bridge_spares,period_ns,8
tsn_bridge_spares,power_mw,63.6674
tsn_bridge_spares,setup_slack_ns,0.122172
tsn_bridge_spares,synth_cells,72216
tsn_bridge_spares,timed_endpoints,79113
tsn_bridge_spares,wire_length_um,6.02538e+06
