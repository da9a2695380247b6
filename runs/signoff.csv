name,figure,value
det_lane,cell_area_um2,15609.3
det_lane,core_area_um2,40590.7
det_lane,die_area_um2,41486.5
det_lane,excepted_endpoints,0
det_lane,exceptions,2
det_lane,hold_slack_ns,0.001206
det_lane,period_ns,0.943
det_lane,power_mw,65.4976
det_lane,setup_slack_ns,0.002416
det_lane,synth_cells,95659
det_lane,timed_endpoints,100671
det_lane,wire_length_um,885206
