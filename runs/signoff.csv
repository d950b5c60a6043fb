name,figure,value
hts_ink,bench_latency_cycles,9
hts_ink,bench_pixels_per_lane_clock,1
hts_ink,cell_area_um2,372435
hts_ink,core_area_um2,474952
hts_ink,die_area_um2,1.11813e+06
hts_ink,excepted_endpoints,362
hts_ink,exceptions,13
hts_ink,hold_slack_ns,0.082856
hts_ink,max_delays_ns,9.84
hts_ink,period_ns,7.84
hts_ink,power_mw,10.7693
hts_ink,setup_slack_ns,0.112778
hts_ink,synth_cells,15179
hts_ink,timed_endpoints,13368
hts_ink,wire_length_um,1.9209e+06
hts_ink_140,bench_latency_cycles,9
hts_ink_140,bench_pixels_per_lane_clock,1
hts_ink_140,cell_area_um2,370803
hts_ink_140,core_area_um2,474952
hts_ink_140,die_area_um2,1.11813e+06
hts_ink_140,excepted_endpoints,362
hts_ink_140,exceptions,13
hts_ink_140,hold_slack_ns,0.053286
hts_ink_140,max_delays_ns,9.14
hts_ink_140,period_ns,7.14
hts_ink_140,power_mw,11.1875
hts_ink_140,setup_slack_ns,0.209139
hts_ink_140,synth_cells,15179
hts_ink_140,timed_endpoints,13368
hts_ink_140,wire_length_um,1.86264e+06
hts_ink_r13,bench_latency_cycles,9
hts_ink_r13,bench_pixels_per_lane_clock,1
hts_ink_r13,cell_area_um2,367235
hts_ink_r13,core_area_um2,474952
hts_ink_r13,die_area_um2,1.11813e+06
hts_ink_r13,excepted_endpoints,362
hts_ink_r13,exceptions,13
hts_ink_r13,hold_slack_ns,0.119767
hts_ink_r13,max_delays_ns,9.84
hts_ink_r13,period_ns,7.84
hts_ink_r13,power_mw,10.6652
hts_ink_r13,setup_slack_ns,0.463172
hts_ink_r13,synth_cells,15179
hts_ink_r13,timed_endpoints,13368
hts_ink_r13,wire_length_um,1.87463e+06
sultana_hts,bench_latency_cycles,9
sultana_hts,bench_pixels_per_lane_clock,1
sultana_hts,cell_area_um2,365402
sultana_hts,core_area_um2,7.63193e+06
sultana_hts,die_area_um2,7.69179e+06
sultana_hts,excepted_endpoints,678
sultana_hts,exceptions,13
sultana_hts,hold_slack_ns,0.082248
sultana_hts,max_delays_ns,7.84
sultana_hts,period_ns,7.84
sultana_hts,power_mw,49.2564
sultana_hts,setup_slack_ns,0.949313
sultana_hts,synth_cells,8740
sultana_hts,timed_endpoints,19542
sultana_hts,wire_length_um,1.49399e+06
sultana_hts_140,bench_latency_cycles,9
sultana_hts_140,bench_pixels_per_lane_clock,1
sultana_hts_140,cell_area_um2,365402
sultana_hts_140,core_area_um2,7.63193e+06
sultana_hts_140,die_area_um2,7.69179e+06
sultana_hts_140,excepted_endpoints,682
sultana_hts_140,exceptions,13
sultana_hts_140,hold_slack_ns,0.082241
sultana_hts_140,max_delays_ns,7.14
sultana_hts_140,period_ns,7.14
sultana_hts_140,power_mw,51.323
sultana_hts_140,setup_slack_ns,0.518003
sultana_hts_140,synth_cells,8790
sultana_hts_140,timed_endpoints,19548
sultana_hts_140,wire_length_um,1.49584e+06
sultana_hts_eco,bench_latency_cycles,9
sultana_hts_eco,bench_pixels_per_lane_clock,1
sultana_hts_eco,cell_area_um2,365402
sultana_hts_eco,core_area_um2,7.63193e+06
sultana_hts_eco,die_area_um2,7.69179e+06
sultana_hts_eco,excepted_endpoints,682
sultana_hts_eco,exceptions,13
sultana_hts_eco,hold_slack_ns,0.082241
sultana_hts_eco,max_delays_ns,7.84
sultana_hts_eco,period_ns,7.84
sultana_hts_eco,power_mw,49.2569
sultana_hts_eco,setup_slack_ns,0.938004
sultana_hts_eco,synth_cells,8790
sultana_hts_eco,timed_endpoints,19548
sultana_hts_eco,wire_length_um,1.49584e+06
sultana_hts_r13,bench_latency_cycles,9
sultana_hts_r13,bench_pixels_per_lane_clock,1
sultana_hts_r13,cell_area_um2,365402
sultana_hts_r13,core_area_um2,7.63193e+06
sultana_hts_r13,die_area_um2,7.69179e+06
sultana_hts_r13,excepted_endpoints,682
sultana_hts_r13,exceptions,13
sultana_hts_r13,hold_slack_ns,0.082241
sultana_hts_r13,max_delays_ns,7.84
sultana_hts_r13,period_ns,7.84
sultana_hts_r13,power_mw,48.8405
sultana_hts_r13,setup_slack_ns,0.938004
sultana_hts_r13,synth_cells,8790
sultana_hts_r13,timed_endpoints,19548
sultana_hts_r13,wire_length_um,1.49584e+06
