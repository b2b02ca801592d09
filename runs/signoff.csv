name,figure,value
nbic_port,cell_area_um2,3608.29
nbic_port,core_area_um2,6305.56
nbic_port,die_area_um2,6706.57
nbic_port,excepted_endpoints,1132
nbic_port,exceptions,10
nbic_port,hold_slack_ns,0.003252
nbic_port,max_delays_ns,1.841
nbic_port,period_ns,0.9409
nbic_port,power_mw,17.0297
nbic_port,setup_slack_ns,0.00789
nbic_port,synth_cells,25295
nbic_port,timed_endpoints,8194
nbic_port,wire_length_um,112196
nbic_top,bench_sweep_cycles,1.31094e+06
nbic_top,cell_area_um2,6972.3
nbic_top,core_area_um2,123638
nbic_top,die_area_um2,125204
nbic_top,excepted_endpoints,2487
nbic_top,exceptions,14
nbic_top,hold_slack_ns,0.001273
nbic_top,max_delays_ns,0.941
nbic_top,period_ns,0.941
nbic_top,power_mw,272.95
nbic_top,setup_slack_ns,0.017165
nbic_top,synth_cells,41156
nbic_top,timed_endpoints,30951
nbic_top,wire_length_um,587719
nbic_top_eco,bench_sweep_cycles,1.31094e+06
nbic_top_eco,cell_area_um2,6972.3
nbic_top_eco,core_area_um2,123638
nbic_top_eco,die_area_um2,125204
nbic_top_eco,excepted_endpoints,2487
nbic_top_eco,exceptions,14
nbic_top_eco,hold_slack_ns,0.001171
nbic_top_eco,max_delays_ns,0.941
nbic_top_eco,period_ns,0.941
nbic_top_eco,power_mw,272.952
nbic_top_eco,setup_slack_ns,0.017221
nbic_top_eco,synth_cells,41154
nbic_top_eco,timed_endpoints,30953
nbic_top_eco,wire_length_um,588243
