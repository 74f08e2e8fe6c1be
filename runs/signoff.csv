name,figure,value
metadata_unit,bench_aligned_stream_sectors_per_cycle,1
metadata_unit,bench_cycles,17287
metadata_unit,bench_hit_latency_cycles,6
metadata_unit,bench_lookups_per_cycle,4
metadata_unit,bench_short_tile_sectors_per_cycle,0.47
metadata_unit,bench_stream_sectors_per_cycle,1
metadata_unit,cell_area_um2,27084
metadata_unit,core_area_um2,57147.8
metadata_unit,die_area_um2,59254.1
metadata_unit,excepted_endpoints,7362
metadata_unit,exceptions,16
metadata_unit,hold_slack_ns,0.004542
metadata_unit,max_delays_ns,10.714
metadata_unit,period_ns,0.714
metadata_unit,power_mw,237.589
metadata_unit,setup_slack_ns,0.017736
metadata_unit,synth_cells,129918
metadata_unit,timed_endpoints,167498
metadata_unit,wire_length_um,2.01457e+06
