name,figure,value
bintan,bench_overruns,0
bintan,bench_windows_per_us,64
bintan,cell_area_um2,807426
bintan,core_area_um2,2.22223e+06
bintan,die_area_um2,2.29794e+06
bintan,excepted_endpoints,738
bintan,exceptions,14
bintan,hold_slack_ns,0.081644
bintan,max_delays_ns,58.333
bintan,period_ns,8.333
bintan,power_mw,47.6524
bintan,setup_slack_ns,0.827483
bintan,synth_cells,42440
bintan,timed_endpoints,38369
bintan,wire_length_um,2.58709e+06
