name,figure,value
iod_drain,bench_cycles,16536
iod_drain,bench_max_drain_release_cycles,1675
iod_drain,bench_max_drain_release_idle_cycles,11
iod_drain,bench_max_unheld_latency_cycles,4
iod_drain,bench_min_slice_descriptors_per_kcycle,989
iod_drain,bench_releases_in_order,5219
iod_drain,cell_area_um2,3124.84
iod_drain,core_area_um2,9874.28
iod_drain,die_area_um2,10626.4
iod_drain,excepted_endpoints,0
iod_drain,exceptions,2
iod_drain,hold_slack_ns,0.007704
iod_drain,period_ns,1
iod_drain,power_mw,89.6204
iod_drain,setup_slack_ns,0.044946
iod_drain,synth_cells,17231
iod_drain,timed_endpoints,16256
iod_drain,wire_length_um,148295
iod_slice,bench_cycles,16536
iod_slice,bench_max_drain_release_cycles,1675
iod_slice,bench_max_drain_release_idle_cycles,11
iod_slice,bench_max_unheld_latency_cycles,4
iod_slice,bench_min_slice_descriptors_per_kcycle,989
iod_slice,bench_releases_in_order,5219
iod_slice,cell_area_um2,4092.65
iod_slice,core_area_um2,9149.24
iod_slice,die_area_um2,9862.15
iod_slice,excepted_endpoints,0
iod_slice,exceptions,2
iod_slice,hold_slack_ns,0.006135
iod_slice,period_ns,1
iod_slice,power_mw,39.9254
iod_slice,setup_slack_ns,0.054022
iod_slice,synth_cells,23107
iod_slice,timed_endpoints,22778
iod_slice,wire_length_um,185572
iod_top,bench_cycles,16536
iod_top,bench_max_drain_release_cycles,1675
iod_top,bench_max_drain_release_idle_cycles,11
iod_top,bench_max_unheld_latency_cycles,4
iod_top,bench_min_slice_descriptors_per_kcycle,989
iod_top,bench_releases_in_order,5219
iod_top,cell_area_um2,2371.82
iod_top,core_area_um2,69864.6
iod_top,die_area_um2,73192.1
iod_top,excepted_endpoints,0
iod_top,exceptions,2
iod_top,hold_slack_ns,0.008649
iod_top,period_ns,1
iod_top,power_mw,254.574
iod_top,setup_slack_ns,0.0344
iod_top,synth_cells,10665
iod_top,timed_endpoints,17948
iod_top,wire_length_um,352626
