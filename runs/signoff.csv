name,figure,value
det_lane,cell_area_um2,15830.5
det_lane,core_area_um2,40590.7
det_lane,die_area_um2,41486.5
det_lane,excepted_endpoints,0
det_lane,exceptions,2
det_lane,hold_slack_ns,0.006444
det_lane,period_ns,0.943
det_lane,power_mw,65.7965
det_lane,setup_slack_ns,0.001573
det_lane,synth_cells,95351
det_lane,timed_endpoints,100638
det_lane,wire_length_um,906773
det_top,bench_cycles_per_kre,10702
det_top,bench_decoder_occupancy_pct,37
det_top,bench_pass_one_cycles,122264
det_top,bench_pass_two_cycles,368554
det_top,cell_area_um2,7082.82
det_top,core_area_um2,393949
det_top,die_area_um2,396702
det_top,excepted_endpoints,2496
det_top,exceptions,31
det_top,hold_slack_ns,-0.007505
det_top,max_delays_ns,10.943
det_top,period_ns,0.943
det_top,power_mw,546.485
det_top,setup_slack_ns,-0.011929
det_top,synth_cells,40872
det_top,timed_endpoints,47529
det_top,wire_length_um,455833
