name,figure,value
portofino,bench_dropped,0
portofino,bench_lookups_per_cycle,1.804
portofino,bench_steady_end_ns,54379
portofino,bench_steady_start_ns,6229
portofino,cell_area_um2,1.19312e+06
portofino,core_area_um2,4.16969e+06
portofino,die_area_um2,4.26475e+06
portofino,excepted_endpoints,17184
portofino,exceptions,8
portofino,hold_slack_ns,0.058437
portofino,max_delays_ns,7.5
portofino,period_ns,7.5
portofino,power_mw,79.8154
portofino,setup_slack_ns,0.474623
portofino,synth_cells,53666
portofino,timed_endpoints,57610
portofino,wire_length_um,4.78385e+06
portofino_reduced,bench_dropped,0
portofino_reduced,bench_lookups_per_cycle,1.804
portofino_reduced,bench_steady_end_ns,54379
portofino_reduced,bench_steady_start_ns,6229
portofino_reduced,cell_area_um2,1.17956e+06
portofino_reduced,core_area_um2,3.91741e+06
portofino_reduced,die_area_um2,4.0085e+06
portofino_reduced,excepted_endpoints,17184
portofino_reduced,exceptions,8
portofino_reduced,hold_slack_ns,0.027719
portofino_reduced,max_delays_ns,7.5
portofino_reduced,period_ns,7.5
portofino_reduced,power_mw,78.3096
portofino_reduced,setup_slack_ns,0.54871
portofino_reduced,synth_cells,53666
portofino_reduced,timed_endpoints,57610
portofino_reduced,wire_length_um,4.53131e+06
