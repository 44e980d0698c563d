name,figure,value
zts,bench_hit_latency_cycles,8
zts,bench_hit_lookups_per_cycle,4
zts,bench_miss_sectors_per_cycle,0.4703
zts,bench_tracker_entries,48
zts,cell_area_um2,11961.1
zts,core_area_um2,30793
zts,die_area_um2,32360.6
zts,excepted_endpoints,290
zts,exceptions,16
zts,hold_slack_ns,0.010013
zts,max_delays_ns,1.1428
zts,miss_sectors_per_cycle_per_64_entries,0.627067
zts,period_ns,1.1428
zts,power_mw,81.4678
zts,setup_slack_ns,0.026654
zts,synth_cells,73677
zts,timed_endpoints,52002
zts,wire_length_um,634076
