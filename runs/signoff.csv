name,figure,value
bintan,bench_overruns,0
bintan,bench_windows_per_us,64
bintan,cell_area_um2,809466
bintan,core_area_um2,2.22769e+06
bintan,die_area_um2,2.30349e+06
bintan,excepted_endpoints,738
bintan,exceptions,14
bintan,hold_slack_ns,0.071657
bintan,max_delays_ns,58.333
bintan,period_ns,8.333
bintan,power_mw,47.11
bintan,setup_slack_ns,0.815827
bintan,synth_cells,42431
bintan,timed_endpoints,38549
bintan,wire_length_um,2.59993e+06
bintan_compact,bench_overruns,0
bintan_compact,bench_windows_per_us,64
bintan_compact,cell_area_um2,827907
bintan_compact,core_area_um2,1.81044e+06
bintan_compact,die_area_um2,1.8805e+06
bintan_compact,excepted_endpoints,738
bintan_compact,exceptions,14
bintan_compact,hold_slack_ns,0.048123
bintan_compact,max_delays_ns,58.333
bintan_compact,period_ns,8.333
bintan_compact,power_mw,48.1162
bintan_compact,setup_slack_ns,0.727349
bintan_compact,synth_cells,43712
bintan_compact,timed_endpoints,39611
bintan_compact,wire_length_um,2.62245e+06
bintan_eco,bench_overruns,0
bintan_eco,bench_windows_per_us,64
bintan_eco,cell_area_um2,837841
bintan_eco,core_area_um2,2.22769e+06
bintan_eco,die_area_um2,2.30349e+06
bintan_eco,excepted_endpoints,738
bintan_eco,exceptions,14
bintan_eco,hold_slack_ns,0.073151
bintan_eco,max_delays_ns,58.333
bintan_eco,period_ns,8.333
bintan_eco,power_mw,48.4552
bintan_eco,setup_slack_ns,0.819455
bintan_eco,synth_cells,44773
bintan_eco,timed_endpoints,39605
bintan_eco,wire_length_um,2.72377e+06
bintan_edge,bench_overruns,0
bintan_edge,bench_windows_per_us,64
bintan_edge,cell_area_um2,903083
bintan_edge,core_area_um2,1.81044e+06
bintan_edge,die_area_um2,1.8805e+06
bintan_edge,excepted_endpoints,1218
bintan_edge,exceptions,14
bintan_edge,hold_slack_ns,0.064477
bintan_edge,max_delays_ns,58.333
bintan_edge,period_ns,8.333
bintan_edge,power_mw,23.9082
bintan_edge,setup_slack_ns,0.677197
bintan_edge,synth_cells,41605
bintan_edge,timed_endpoints,43365
bintan_edge,wire_length_um,3.0813e+06
bintan_errata,bench_overruns,0
bintan_errata,bench_windows_per_us,64
bintan_errata,cell_area_um2,885522
bintan_errata,core_area_um2,1.81044e+06
bintan_errata,die_area_um2,1.8805e+06
bintan_errata,excepted_endpoints,1218
bintan_errata,exceptions,14
bintan_errata,hold_slack_ns,0.087601
bintan_errata,max_delays_ns,58.333
bintan_errata,period_ns,8.333
bintan_errata,power_mw,23.7758
bintan_errata,setup_slack_ns,0.569835
bintan_errata,synth_cells,41478
bintan_errata,timed_endpoints,43217
bintan_errata,wire_length_um,3.02876e+06
bintan_freq,bench_overruns,0
bintan_freq,bench_windows_per_us,64
bintan_freq,cell_area_um2,887042
bintan_freq,core_area_um2,1.81044e+06
bintan_freq,die_area_um2,1.8805e+06
bintan_freq,excepted_endpoints,1218
bintan_freq,exceptions,14
bintan_freq,hold_slack_ns,0.077786
bintan_freq,max_delays_ns,58.333
bintan_freq,period_ns,8.333
bintan_freq,power_mw,23.6742
bintan_freq,setup_slack_ns,0.567808
bintan_freq,synth_cells,41489
bintan_freq,timed_endpoints,43229
bintan_freq,wire_length_um,3.01168e+06
bintan_gap,bench_overruns,0
bintan_gap,bench_windows_per_us,64
bintan_gap,cell_area_um2,887808
bintan_gap,core_area_um2,1.81044e+06
bintan_gap,die_area_um2,1.8805e+06
bintan_gap,excepted_endpoints,1218
bintan_gap,exceptions,14
bintan_gap,hold_slack_ns,0.064145
bintan_gap,max_delays_ns,58.333
bintan_gap,period_ns,8.333
bintan_gap,power_mw,23.802
bintan_gap,setup_slack_ns,0.72652
bintan_gap,synth_cells,41742
bintan_gap,timed_endpoints,43365
bintan_gap,wire_length_um,3.01057e+06
bintan_gated,bench_overruns,0
bintan_gated,bench_windows_per_us,64
bintan_gated,cell_area_um2,814785
bintan_gated,core_area_um2,1.81044e+06
bintan_gated,die_area_um2,1.8805e+06
bintan_gated,excepted_endpoints,738
bintan_gated,exceptions,14
bintan_gated,hold_slack_ns,0.042056
bintan_gated,max_delays_ns,58.333
bintan_gated,period_ns,8.333
bintan_gated,power_mw,22.9109
bintan_gated,setup_slack_ns,0.624629
bintan_gated,synth_cells,39377
bintan_gated,timed_endpoints,39865
bintan_gated,wire_length_um,2.71966e+06
bintan_gated_eco,bench_overruns,0
bintan_gated_eco,bench_windows_per_us,64
bintan_gated_eco,cell_area_um2,815424
bintan_gated_eco,core_area_um2,1.81044e+06
bintan_gated_eco,die_area_um2,1.8805e+06
bintan_gated_eco,excepted_endpoints,738
bintan_gated_eco,exceptions,14
bintan_gated_eco,hold_slack_ns,0.042056
bintan_gated_eco,max_delays_ns,58.333
bintan_gated_eco,period_ns,8.333
bintan_gated_eco,power_mw,22.9374
bintan_gated_eco,setup_slack_ns,0.624553
bintan_gated_eco,synth_cells,39261
bintan_gated_eco,timed_endpoints,39525
bintan_gated_eco,wire_length_um,2.72114e+06
bintan_mbist,bench_overruns,0
bintan_mbist,bench_windows_per_us,64
bintan_mbist,cell_area_um2,885855
bintan_mbist,core_area_um2,1.81044e+06
bintan_mbist,die_area_um2,1.8805e+06
bintan_mbist,excepted_endpoints,1218
bintan_mbist,exceptions,14
bintan_mbist,hold_slack_ns,0.078851
bintan_mbist,max_delays_ns,58.333
bintan_mbist,period_ns,8.333
bintan_mbist,power_mw,23.845
bintan_mbist,setup_slack_ns,0.317912
bintan_mbist,synth_cells,40957
bintan_mbist,timed_endpoints,42977
bintan_mbist,wire_length_um,3.03129e+06
bintan_spares,bench_overruns,0
bintan_spares,bench_windows_per_us,64
bintan_spares,cell_area_um2,836957
bintan_spares,core_area_um2,1.81044e+06
bintan_spares,die_area_um2,1.8805e+06
bintan_spares,excepted_endpoints,738
bintan_spares,exceptions,14
bintan_spares,hold_slack_ns,0.078506
bintan_spares,max_delays_ns,58.333
bintan_spares,period_ns,8.333
bintan_spares,power_mw,24.0499
bintan_spares,setup_slack_ns,0.508134
bintan_spares,synth_cells,39257
bintan_spares,timed_endpoints,39537
bintan_spares,wire_length_um,2.80883e+06
