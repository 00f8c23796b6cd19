name,figure,value
olr_tile,bench_tile_latency_cycles,4
olr_tile,cell_area_um2,2934.22
olr_tile,core_area_um2,5262.8
olr_tile,die_area_um2,5601.05
olr_tile,excepted_endpoints,0
olr_tile,exceptions,2
olr_tile,hold_slack_ns,0.006071
olr_tile,period_ns,1
olr_tile,power_mw,2.18014
olr_tile,setup_slack_ns,0.079559
olr_tile,synth_cells,21858
olr_tile,timed_endpoints,8808
olr_tile,wire_length_um,116272
olr_top,bench_crossing_interval_cycles,25
olr_top,bench_latency_cycles,43
olr_top,cell_area_um2,4163.28
olr_top,core_area_um2,70718.8
olr_top,die_area_um2,72234.9
olr_top,excepted_endpoints,696
olr_top,exceptions,8
olr_top,hold_slack_ns,0.002011
olr_top,max_delays_ns,1
olr_top,period_ns,1
olr_top,power_mw,35.0726
olr_top,setup_slack_ns,0.128613
olr_top,synth_cells,18131
olr_top,timed_endpoints,37542
olr_top,wire_length_um,262413
