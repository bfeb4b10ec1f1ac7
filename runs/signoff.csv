name,figure,value
rcw,bench_ctu_cycles,1536
rcw,cell_area_um2,20923.7
rcw,core_area_um2,55370.4
rcw,die_area_um2,57480.7
rcw,excepted_endpoints,8000
rcw,exceptions,12
rcw,hold_slack_ns,-0.091969
rcw,max_delays_ns,1
rcw,period_ns,1
rcw,power_mw,65.7182
rcw,setup_slack_ns,-0.095442
rcw,synth_cells,117458
rcw,timed_endpoints,95626
rcw,wire_length_um,1.13074e+06
