name,figure,value
xcm_part,bench_bist_cycles,10763
xcm_part,bench_lookup_latency_cycles,10
xcm_part,bench_partition_ops_per_kcycle,499
xcm_part,bench_random_ops_per_kcycle,1721
xcm_part,cell_area_um2,964152
xcm_part,core_area_um2,1.95917e+06
xcm_part,die_area_um2,1.97316e+06
xcm_part,excepted_endpoints,0
xcm_part,exceptions,8
xcm_part,hold_slack_ns,0.103847
xcm_part,period_ns,8
xcm_part,power_mw,35.7077
xcm_part,setup_slack_ns,0.384008
xcm_part,synth_cells,35536
xcm_part,timed_endpoints,82480
xcm_part,wire_length_um,3.7775e+06
xcm_top,bench_bist_cycles,10763
xcm_top,bench_lookup_latency_cycles,10
xcm_top,bench_partition_ops_per_kcycle,499
xcm_top,bench_random_ops_per_kcycle,1721
xcm_top,cell_area_um2,454103
xcm_top,core_area_um2,1.00892e+06
xcm_top,die_area_um2,9.4723e+06
xcm_top,excepted_endpoints,1055
xcm_top,exceptions,25
xcm_top,hold_slack_ns,0.092977
xcm_top,max_delays_ns,8
xcm_top,multicycles,3
xcm_top,period_ns,8
xcm_top,power_mw,170.615
xcm_top,setup_slack_ns,0
xcm_top,synth_cells,15876
xcm_top,timed_endpoints,30276
xcm_top,wire_length_um,3.55959e+06
