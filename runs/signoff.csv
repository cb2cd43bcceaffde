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
