name,figure,value
rcw,bench_ctu_cycles,1536
rcw,cell_area_um2,20157.4
rcw,core_area_um2,55370.4
rcw,die_area_um2,57480.7
rcw,excepted_endpoints,8000
rcw,exceptions,12
rcw,hold_slack_ns,0.010159
rcw,max_delays_ns,1
rcw,period_ns,1
rcw,power_mw,71.4323
rcw,setup_slack_ns,0.001006
rcw,synth_cells,120383
rcw,timed_endpoints,97162
rcw,wire_length_um,1.07811e+06
