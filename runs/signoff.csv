name,figure,value
cmc,bench_cycles,3923
cmc,bench_program_cells_per_cycle,4
cmc,bench_read_cells_per_cycle,2.8571
cmc,cell_area_um2,1.36922e+06
cmc,core_area_um2,5.06505e+06
cmc,die_area_um2,5.10316e+06
cmc,excepted_endpoints,1139
cmc,exceptions,8
cmc,hold_slack_ns,0.027365
cmc,max_delays_ns,8.5
cmc,multicycles,3
cmc,period_ns,8.51
cmc,power_mw,81.9656
cmc,setup_slack_ns,0.281899
cmc,synth_cells,99398
cmc,timed_endpoints,51204
cmc,wire_length_um,4.00087e+06
