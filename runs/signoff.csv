name,figure,value
che_part,bench_lane_cycles,68559
che_part,bench_r1_end_ns,63481
che_part,bench_r1_start_ns,48667
che_part,bench_unit_cycles,548474
che_part,cell_area_um2,18035.3
che_part,core_area_um2,48510.1
che_part,die_area_um2,50439.8
che_part,excepted_endpoints,0
che_part,exceptions,7
che_part,hold_slack_ns,0.008359
che_part,period_ns,0.7407
che_part,power_mw,97.4583
che_part,setup_slack_ns,0.025632
che_part,synth_cells,113244
che_part,timed_endpoints,113938
che_part,wire_length_um,1.04273e+06
nefta_che,bench_lane_cycles,68559
nefta_che,bench_r1_end_ns,63481
nefta_che,bench_r1_start_ns,48667
nefta_che,bench_unit_cycles,548474
nefta_che,cell_area_um2,7569.09
nefta_che,core_area_um2,53094.5
nefta_che,die_area_um2,463952
nefta_che,excepted_endpoints,1074
nefta_che,exceptions,14
nefta_che,hold_slack_ns,0.007692
nefta_che,max_delays_ns,10.7407
nefta_che,period_ns,0.7407
nefta_che,power_mw,805.158
nefta_che,setup_slack_ns,0.04585
nefta_che,synth_cells,31552
nefta_che,timed_endpoints,74934
nefta_che,wire_length_um,1.24885e+06
