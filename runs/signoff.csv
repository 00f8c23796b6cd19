name,figure,value
olr_tile,bench_tile_latency_cycles,4
olr_tile,cell_area_um2,3128.14
olr_tile,core_area_um2,5262.8
olr_tile,die_area_um2,5601.05
olr_tile,excepted_endpoints,0
olr_tile,exceptions,2
olr_tile,hold_slack_ns,0.006671
olr_tile,period_ns,1
olr_tile,power_mw,2.98061
olr_tile,setup_slack_ns,0.077435
olr_tile,synth_cells,21858
olr_tile,timed_endpoints,8808
olr_tile,wire_length_um,135040
