name,figure,value
portofino,bench_dropped,0
portofino,bench_lookups_per_cycle,1.804
portofino,bench_steady_end_ns,54379
portofino,bench_steady_start_ns,6229
portofino,cell_area_um2,1.13447e+06
portofino,core_area_um2,4.04076e+06
portofino,die_area_um2,4.13435e+06
portofino,excepted_endpoints,15726
portofino,exceptions,14
portofino,hold_slack_ns,0.082889
portofino,max_delays_ns,10.5
portofino,period_ns,7.5
portofino,power_mw,65.4307
portofino,setup_slack_ns,0.660586
portofino,synth_cells,45989
portofino,timed_endpoints,55471
portofino,wire_length_um,4.50081e+06
portofino_eco,bench_dropped,0
portofino_eco,bench_lookups_per_cycle,1.804
portofino_eco,bench_steady_end_ns,54379
portofino_eco,bench_steady_start_ns,6229
portofino_eco,cell_area_um2,1.12585e+06
portofino_eco,core_area_um2,4.04076e+06
portofino_eco,die_area_um2,4.13435e+06
portofino_eco,excepted_endpoints,15732
portofino_eco,exceptions,8
portofino_eco,hold_slack_ns,0.082113
portofino_eco,max_delays_ns,7.5
portofino_eco,period_ns,7.5
portofino_eco,power_mw,65.6837
portofino_eco,setup_slack_ns,0.794343
portofino_eco,synth_cells,45538
portofino_eco,timed_endpoints,55124
portofino_eco,wire_length_um,4.47171e+06
portofino_reduced,bench_dropped,0
portofino_reduced,bench_lookups_per_cycle,1.804
portofino_reduced,bench_steady_end_ns,54379
portofino_reduced,bench_steady_start_ns,6229
portofino_reduced,cell_area_um2,1.12787e+06
portofino_reduced,core_area_um2,3.79652e+06
portofino_reduced,die_area_um2,3.88622e+06
portofino_reduced,excepted_endpoints,15726
portofino_reduced,exceptions,14
portofino_reduced,hold_slack_ns,0.082287
portofino_reduced,max_delays_ns,10.5
portofino_reduced,period_ns,7.5
portofino_reduced,power_mw,66.207
portofino_reduced,setup_slack_ns,0.37921
portofino_reduced,synth_cells,45989
portofino_reduced,timed_endpoints,55471
portofino_reduced,wire_length_um,4.47962e+06
portofino_reduced_eco,bench_dropped,0
portofino_reduced_eco,bench_lookups_per_cycle,1.804
portofino_reduced_eco,bench_steady_end_ns,54379
portofino_reduced_eco,bench_steady_start_ns,6229
portofino_reduced_eco,cell_area_um2,1.13146e+06
portofino_reduced_eco,core_area_um2,3.79652e+06
portofino_reduced_eco,die_area_um2,3.88622e+06
portofino_reduced_eco,excepted_endpoints,15732
portofino_reduced_eco,exceptions,8
portofino_reduced_eco,hold_slack_ns,0.084895
portofino_reduced_eco,max_delays_ns,7.5
portofino_reduced_eco,period_ns,7.5
portofino_reduced_eco,power_mw,66.6464
portofino_reduced_eco,setup_slack_ns,0.730991
portofino_reduced_eco,synth_cells,45538
portofino_reduced_eco,timed_endpoints,55124
portofino_reduced_eco,wire_length_um,4.54408e+06
