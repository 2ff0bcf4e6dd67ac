name,figure,value
rbe_slice,bench_cycles,31808
rbe_slice,bench_idle_end_ns,4838
rbe_slice,bench_idle_start_ns,2171.1
rbe_slice,bench_rebuild_beats_per_cycle,1.757
rbe_slice,cell_area_um2,6003.62
rbe_slice,core_area_um2,32071.7
rbe_slice,die_area_um2,32071.7
rbe_slice,excepted_endpoints,12
rbe_slice,exceptions,7
rbe_slice,hold_slack_ns,0.009387
rbe_slice,max_delays_ns,10.889
rbe_slice,period_ns,0.889
rbe_slice,power_mw,40.8321
rbe_slice,setup_slack_ns,0.237445
rbe_slice,synth_cells,27197
rbe_slice,timed_endpoints,38774
rbe_slice,wire_length_um,379478
rbe_top,bench_cycles,31808
rbe_top,bench_idle_end_ns,4838
rbe_top,bench_idle_start_ns,2171.1
rbe_top,bench_rebuild_beats_per_cycle,1.757
rbe_top,cell_area_um2,7125.33
rbe_top,core_area_um2,27699.8
rbe_top,die_area_um2,167082
rbe_top,excepted_endpoints,698
rbe_top,exceptions,17
rbe_top,hold_slack_ns,0.012942
rbe_top,max_delays_ns,15.889
rbe_top,period_ns,0.889
rbe_top,power_mw,191.278
rbe_top,setup_slack_ns,0.060861
rbe_top,synth_cells,31050
rbe_top,timed_endpoints,52695
rbe_top,wire_length_um,821208
