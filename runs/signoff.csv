name,figure,value
metadata_unit,bench_aligned_stream_sectors_per_cycle,1
metadata_unit,bench_cycles,17161
metadata_unit,bench_hit_latency_cycles,5
metadata_unit,bench_lookups_per_cycle,4
metadata_unit,bench_short_tile_sectors_per_cycle,0.46
metadata_unit,bench_stream_sectors_per_cycle,1
metadata_unit,cell_area_um2,24308.5
metadata_unit,core_area_um2,57147.8
metadata_unit,die_area_um2,59254.1
metadata_unit,excepted_endpoints,7048
metadata_unit,exceptions,16
metadata_unit,hold_slack_ns,0.004955
metadata_unit,max_delays_ns,10.714
metadata_unit,period_ns,0.714
metadata_unit,power_mw,229.518
metadata_unit,setup_slack_ns,0.009879
metadata_unit,synth_cells,116703
metadata_unit,timed_endpoints,152538
metadata_unit,wire_length_um,1.61362e+06
