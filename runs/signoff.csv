name,figure,value
xcm_part,bench_bist_cycles,10763
xcm_part,bench_lookup_latency_cycles,11
xcm_part,bench_partition_ops_per_kcycle,500
xcm_part,bench_random_ops_per_kcycle,1791
xcm_part,bench_unstalled_partition_ops_per_kcycle,500
xcm_part,cell_area_um2,980805
xcm_part,core_area_um2,1.95917e+06
xcm_part,die_area_um2,1.97316e+06
xcm_part,excepted_endpoints,0
xcm_part,exceptions,8
xcm_part,hold_slack_ns,0.111484
xcm_part,period_ns,8
xcm_part,power_mw,37.0823
xcm_part,setup_slack_ns,0.365258
xcm_part,synth_cells,36532
xcm_part,timed_endpoints,83292
xcm_part,wire_length_um,3.81982e+06
xcm_top,bench_bist_cycles,10763
xcm_top,bench_lookup_latency_cycles,11
xcm_top,bench_partition_ops_per_kcycle,500
xcm_top,bench_random_ops_per_kcycle,1791
xcm_top,bench_unstalled_partition_ops_per_kcycle,500
xcm_top,cell_area_um2,555078
xcm_top,core_area_um2,1.00892e+06
xcm_top,die_area_um2,9.4723e+06
xcm_top,excepted_endpoints,1277
xcm_top,exceptions,25
xcm_top,hold_slack_ns,0.130294
xcm_top,max_delays_ns,8
xcm_top,multicycles,3
xcm_top,period_ns,8
xcm_top,power_mw,178.642
xcm_top,setup_slack_ns,0
xcm_top,synth_cells,17658
xcm_top,timed_endpoints,34396
xcm_top,wire_length_um,3.41304e+06
