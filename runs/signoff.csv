name,figure,value
cmc,bench_cycles,3941
cmc,bench_program_cells_per_cycle,4
cmc,bench_read_cells_per_cycle,2.8571
cmc,cell_area_um2,1.35377e+06
cmc,core_area_um2,5.06505e+06
cmc,die_area_um2,5.10316e+06
cmc,excepted_endpoints,12578
cmc,exceptions,8
cmc,hold_slack_ns,0.033114
cmc,max_delays_ns,8.5
cmc,multicycles,3
cmc,period_ns,8.51
cmc,power_mw,81.4373
cmc,setup_slack_ns,0.128967
cmc,synth_cells,98609
cmc,timed_endpoints,62648
cmc,wire_length_um,3.94084e+06
