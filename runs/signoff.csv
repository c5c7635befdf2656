name,figure,value
srr,bench_cycles_per_echo,60
srr,cell_area_um2,1.1123e+06
srr,core_area_um2,3.11816e+06
srr,die_area_um2,3.1975e+06
srr,excepted_endpoints,112
srr,exceptions,15
srr,hold_slack_ns,0.026745
srr,max_delays_ns,12.6
srr,period_ns,7.3
srr,power_mw,51.0319
srr,setup_slack_ns,0.926252
srr,synth_cells,55335
srr,timed_endpoints,37889
srr,wire_length_um,3.22814e+06
srr_compact,bench_cycles_per_echo,58
srr_compact,cell_area_um2,858603
srr_compact,core_area_um2,2.67384e+06
srr_compact,die_area_um2,2.74727e+06
srr_compact,excepted_endpoints,88
srr_compact,exceptions,14
srr_compact,hold_slack_ns,0.082581
srr_compact,max_delays_ns,7.3
srr_compact,period_ns,7.3
srr_compact,power_mw,43.9494
srr_compact,setup_slack_ns,0.474309
srr_compact,synth_cells,44620
srr_compact,timed_endpoints,27597
srr_compact,wire_length_um,2.62209e+06
srr_fast,bench_cycles_per_echo,58
srr_fast,cell_area_um2,871001
srr_fast,core_area_um2,2.68913e+06
srr_fast,die_area_um2,2.76276e+06
srr_fast,excepted_endpoints,88
srr_fast,exceptions,14
srr_fast,hold_slack_ns,0.085181
srr_fast,max_delays_ns,6.67
srr_fast,period_ns,6.67
srr_fast,power_mw,48.893
srr_fast,setup_slack_ns,0.355608
srr_fast,synth_cells,45389
srr_fast,timed_endpoints,27741
srr_fast,wire_length_um,2.67569e+06
srr_lp,bench_cycles_per_echo,58
srr_lp,cell_area_um2,864331
srr_lp,core_area_um2,2.68913e+06
srr_lp,die_area_um2,2.76276e+06
srr_lp,excepted_endpoints,88
srr_lp,exceptions,14
srr_lp,hold_slack_ns,0.057839
srr_lp,max_delays_ns,7.3
srr_lp,period_ns,7.3
srr_lp,power_mw,29.4128
srr_lp,setup_slack_ns,0.781688
srr_lp,synth_cells,44365
srr_lp,timed_endpoints,27697
srr_lp,wire_length_um,2.8518e+06
srr_mbist,bench_cycles_per_echo,58
srr_mbist,cell_area_um2,885890
srr_mbist,core_area_um2,2.61191e+06
srr_mbist,die_area_um2,2.68448e+06
srr_mbist,excepted_endpoints,104
srr_mbist,exceptions,17
srr_mbist,hold_slack_ns,0.100274
srr_mbist,max_delays_ns,7.3
srr_mbist,period_ns,7.3
srr_mbist,power_mw,29.0024
srr_mbist,setup_slack_ns,0.452291
srr_mbist,synth_cells,45921
srr_mbist,timed_endpoints,29885
srr_mbist,wire_length_um,2.91575e+06
srr_merged,bench_cycles_per_echo,58
srr_merged,cell_area_um2,852285
srr_merged,core_area_um2,2.55009e+06
srr_merged,die_area_um2,2.62181e+06
srr_merged,excepted_endpoints,88
srr_merged,exceptions,14
srr_merged,hold_slack_ns,0.077706
srr_merged,max_delays_ns,7.3
srr_merged,period_ns,7.3
srr_merged,power_mw,28.3864
srr_merged,setup_slack_ns,0.726054
srr_merged,synth_cells,44406
srr_merged,timed_endpoints,27689
srr_merged,wire_length_um,2.68934e+06
srr_respin,bench_cycles_per_echo,60
srr_respin,cell_area_um2,1.1123e+06
srr_respin,core_area_um2,3.11816e+06
srr_respin,die_area_um2,3.1975e+06
srr_respin,excepted_endpoints,88
srr_respin,exceptions,14
srr_respin,hold_slack_ns,0.026743
srr_respin,max_delays_ns,7.3
srr_respin,period_ns,7.3
srr_respin,power_mw,51.0355
srr_respin,setup_slack_ns,0.926232
srr_respin,synth_cells,55065
srr_respin,timed_endpoints,37893
srr_respin,wire_length_um,3.23089e+06
srr_tall,bench_cycles_per_echo,58
srr_tall,cell_area_um2,863705
srr_tall,core_area_um2,2.5655e+06
srr_tall,die_area_um2,2.63552e+06
srr_tall,excepted_endpoints,88
srr_tall,exceptions,14
srr_tall,hold_slack_ns,0.016308
srr_tall,max_delays_ns,7.3
srr_tall,period_ns,7.3
srr_tall,power_mw,30.1896
srr_tall,setup_slack_ns,0.635511
srr_tall,synth_cells,44406
srr_tall,timed_endpoints,27675
srr_tall,wire_length_um,2.89768e+06
