name,figure,value
hms_tile,bench_step_cycles,40268
hms_tile,bench_step_end_ns,178174
hms_tile,bench_step_start_ns,133436
hms_tile,cell_area_um2,16613.9
hms_tile,core_area_um2,50067.1
hms_tile,die_area_um2,52136.3
hms_tile,excepted_endpoints,36
hms_tile,exceptions,13
hms_tile,hold_slack_ns,0.002186
hms_tile,max_delays_ns,1
hms_tile,period_ns,1.111
hms_tile,power_mw,41.4476
hms_tile,setup_slack_ns,0.011952
hms_tile,synth_cells,82804
hms_tile,timed_endpoints,86324
hms_tile,wire_length_um,1.29889e+06
