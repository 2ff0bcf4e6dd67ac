name,figure,value
rbe_slice,bench_cycles,32079
rbe_slice,bench_idle_end_ns,4838
rbe_slice,bench_idle_start_ns,2171.1
rbe_slice,bench_rebuild_beats_per_cycle,1.742
rbe_slice,cell_area_um2,5959.5
rbe_slice,core_area_um2,31898.3
rbe_slice,die_area_um2,31898.3
rbe_slice,excepted_endpoints,12
rbe_slice,exceptions,7
rbe_slice,hold_slack_ns,0.008541
rbe_slice,max_delays_ns,10.889
rbe_slice,period_ns,0.889
rbe_slice,power_mw,34.3077
rbe_slice,setup_slack_ns,0.266322
rbe_slice,synth_cells,26203
rbe_slice,timed_endpoints,47900
rbe_slice,wire_length_um,355283
rbe_slice_eco,bench_cycles,32472
rbe_slice_eco,bench_idle_end_ns,4838
rbe_slice_eco,bench_idle_start_ns,2171.1
rbe_slice_eco,bench_rebuild_beats_per_cycle,1.721
rbe_slice_eco,bench_spare_wait_longest_cycles,13
rbe_slice_eco,cell_area_um2,5985.8
rbe_slice_eco,core_area_um2,31898.3
rbe_slice_eco,die_area_um2,31898.3
rbe_slice_eco,eco_cells_added_or_moved,249
rbe_slice_eco,excepted_endpoints,12
rbe_slice_eco,exceptions,7
rbe_slice_eco,hold_slack_ns,0.008501
rbe_slice_eco,max_delays_ns,10.889
rbe_slice_eco,period_ns,0.889
rbe_slice_eco,power_mw,32.1385
rbe_slice_eco,setup_slack_ns,0.100966
rbe_slice_eco,synth_cells,25871
rbe_slice_eco,timed_endpoints,47980
rbe_slice_eco,wire_length_um,359189
rbe_top,bench_cycles,32079
rbe_top,bench_idle_end_ns,4838
rbe_top,bench_idle_start_ns,2171.1
rbe_top,bench_rebuild_beats_per_cycle,1.742
rbe_top,cell_area_um2,7539.1
rbe_top,core_area_um2,27533.8
rbe_top,die_area_um2,165705
rbe_top,excepted_endpoints,26248
rbe_top,exceptions,17
rbe_top,hold_slack_ns,0.011757
rbe_top,max_delays_ns,15.889
rbe_top,period_ns,0.889
rbe_top,power_mw,164.502
rbe_top,setup_slack_ns,0.05785
rbe_top,synth_cells,33666
rbe_top,timed_endpoints,67628
rbe_top,wire_length_um,833116
rbe_top_eco,bench_cycles,32472
rbe_top_eco,bench_idle_end_ns,4838
rbe_top_eco,bench_idle_start_ns,2171.1
rbe_top_eco,bench_rebuild_beats_per_cycle,1.721
rbe_top_eco,bench_spare_wait_longest_cycles,13
rbe_top_eco,cell_area_um2,7539.1
rbe_top_eco,core_area_um2,27533.8
rbe_top_eco,die_area_um2,165705
rbe_top_eco,excepted_endpoints,26248
rbe_top_eco,exceptions,17
rbe_top_eco,hold_slack_ns,0.011757
rbe_top_eco,max_delays_ns,15.889
rbe_top_eco,period_ns,0.889
rbe_top_eco,power_mw,155.938
rbe_top_eco,setup_slack_ns,0.05785
rbe_top_eco,synth_cells,33666
rbe_top_eco,timed_endpoints,67628
rbe_top_eco,wire_length_um,833116
