name,figure,value
hts_ink,bench_latency_cycles,9
hts_ink,bench_pixels_per_lane_clock,1
hts_ink,cell_area_um2,358172
hts_ink,core_area_um2,474952
hts_ink,die_area_um2,1.11813e+06
hts_ink,excepted_endpoints,362
hts_ink,exceptions,13
hts_ink,hold_slack_ns,0.031004
hts_ink,max_delays_ns,9.84
hts_ink,period_ns,7.84
hts_ink,power_mw,10.3903
hts_ink,setup_slack_ns,0.311252
hts_ink,synth_cells,15179
hts_ink,timed_endpoints,13368
hts_ink,wire_length_um,1.87485e+06
