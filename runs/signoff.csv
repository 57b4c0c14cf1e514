name,figure,value
che_part,bench_lane_cycles,68560
che_part,bench_r1_end_ns,63481
che_part,bench_r1_start_ns,48667
che_part,bench_unit_cycles,548482
che_part,cell_area_um2,17730
che_part,core_area_um2,47989.4
che_part,die_area_um2,49907.9
che_part,excepted_endpoints,0
che_part,exceptions,7
che_part,hold_slack_ns,0.009551
che_part,period_ns,0.7407
che_part,power_mw,96.6213
che_part,setup_slack_ns,0.030162
che_part,synth_cells,111011
che_part,timed_endpoints,112966
che_part,wire_length_um,1.04975e+06
