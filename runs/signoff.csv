name,figure,value
srr,bench_cycles_per_echo,60
srr,cell_area_um2,1.09236e+06
srr,core_area_um2,3.11816e+06
srr,die_area_um2,3.1975e+06
srr,excepted_endpoints,112
srr,exceptions,15
srr,hold_slack_ns,0.055439
srr,max_delays_ns,12.6
srr,period_ns,7.3
srr,power_mw,50.2066
srr,setup_slack_ns,0.635176
srr,synth_cells,55575
srr,timed_endpoints,37885
srr,wire_length_um,3.20124e+06
