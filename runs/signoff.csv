name,figure,value
zts,bench_hit_latency_cycles,8
zts,bench_hit_lookups_per_cycle,4
zts,bench_miss_sectors_per_cycle,0.4703
zts,bench_tracker_entries,48
zts,cell_area_um2,11839.4
zts,core_area_um2,28904.8
zts,die_area_um2,30422.8
zts,excepted_endpoints,290
zts,exceptions,16
zts,hold_slack_ns,0.008459
zts,max_delays_ns,1.1428
zts,miss_sectors_per_cycle_per_64_entries,0.627067
zts,period_ns,1.1428
zts,power_mw,79.9191
zts,setup_slack_ns,0.026056
zts,synth_cells,74739
zts,timed_endpoints,51958
zts,wire_length_um,624949
