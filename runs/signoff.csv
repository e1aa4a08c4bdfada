name,figure,value
pupuke_dbf,bench_cycles_per_ctu,2918
pupuke_dbf,bench_lanes,4
pupuke_dbf,bench_read_to_write_cycles,13
pupuke_dbf,cell_area_um2,22439.4
pupuke_dbf,core_area_um2,67898.5
pupuke_dbf,ctu_lane_cycles,11672
pupuke_dbf,die_area_um2,69035.9
pupuke_dbf,die_aspect,1.2477
pupuke_dbf,excepted_endpoints,670
pupuke_dbf,exceptions,20
pupuke_dbf,hold_slack_ns,0.010021
pupuke_dbf,max_delays_ns,0.889
pupuke_dbf,period_ns,0.889
pupuke_dbf,power_mw,82.3336
pupuke_dbf,setup_slack_ns,0.003772
pupuke_dbf,synth_cells,148974
pupuke_dbf,timed_endpoints,95558
pupuke_dbf,wire_length_um,1.55554e+06
