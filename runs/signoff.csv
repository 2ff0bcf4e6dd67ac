name,figure,value
rbe_slice,bench_cycles,31808
rbe_slice,bench_idle_end_ns,4838
rbe_slice,bench_idle_start_ns,2171.1
rbe_slice,bench_rebuild_beats_per_cycle,1.757
rbe_slice,cell_area_um2,5955.83
rbe_slice,core_area_um2,31898.3
rbe_slice,die_area_um2,31898.3
rbe_slice,excepted_endpoints,12
rbe_slice,exceptions,7
rbe_slice,hold_slack_ns,0.012096
rbe_slice,max_delays_ns,10.889
rbe_slice,period_ns,0.889
rbe_slice,power_mw,31.3497
rbe_slice,setup_slack_ns,0.2666
rbe_slice,synth_cells,26203
rbe_slice,timed_endpoints,38760
rbe_slice,wire_length_um,354580
rbe_slice_eco,bench_cycles,32358
rbe_slice_eco,bench_idle_end_ns,4838
rbe_slice_eco,bench_idle_start_ns,2171.1
rbe_slice_eco,bench_rebuild_beats_per_cycle,1.727
rbe_slice_eco,bench_spare_wait_longest_cycles,13
rbe_slice_eco,cell_area_um2,5980.75
rbe_slice_eco,core_area_um2,31898.3
rbe_slice_eco,die_area_um2,31898.3
rbe_slice_eco,eco_cells_added_or_moved,241
rbe_slice_eco,excepted_endpoints,12
rbe_slice_eco,exceptions,7
rbe_slice_eco,hold_slack_ns,0.012096
rbe_slice_eco,max_delays_ns,10.889
rbe_slice_eco,period_ns,0.889
rbe_slice_eco,power_mw,32.4834
rbe_slice_eco,setup_slack_ns,0.096066
rbe_slice_eco,synth_cells,25871
rbe_slice_eco,timed_endpoints,38824
rbe_slice_eco,wire_length_um,358388
rbe_top,bench_cycles,31808
rbe_top,bench_idle_end_ns,4838
rbe_top,bench_idle_start_ns,2171.1
rbe_top,bench_rebuild_beats_per_cycle,1.757
rbe_top,cell_area_um2,7159.38
rbe_top,core_area_um2,27533.8
rbe_top,die_area_um2,165705
rbe_top,excepted_endpoints,698
rbe_top,exceptions,17
rbe_top,hold_slack_ns,0.011653
rbe_top,max_delays_ns,15.889
rbe_top,period_ns,0.889
rbe_top,power_mw,152.444
rbe_top,setup_slack_ns,0.048131
rbe_top,synth_cells,31172
rbe_top,timed_endpoints,52711
rbe_top,wire_length_um,816746
rbe_top_eco,bench_cycles,32358
rbe_top_eco,bench_idle_end_ns,4838
rbe_top_eco,bench_idle_start_ns,2171.1
rbe_top_eco,bench_rebuild_beats_per_cycle,1.727
rbe_top_eco,bench_spare_wait_longest_cycles,13
rbe_top_eco,cell_area_um2,7159.38
rbe_top_eco,core_area_um2,27533.8
rbe_top_eco,die_area_um2,165705
rbe_top_eco,excepted_endpoints,698
rbe_top_eco,exceptions,17
rbe_top_eco,hold_slack_ns,0.011653
rbe_top_eco,max_delays_ns,15.889
rbe_top_eco,period_ns,0.889
rbe_top_eco,power_mw,156.807
rbe_top_eco,setup_slack_ns,0.048131
rbe_top_eco,synth_cells,31172
rbe_top_eco,timed_endpoints,52711
rbe_top_eco,wire_length_um,816746
