name,figure,value
rcw,bench_ctu_cycles,1536
rcw,cell_area_um2,19800
rcw,core_area_um2,55370.4
rcw,die_area_um2,57480.7
rcw,excepted_endpoints,8000
rcw,exceptions,12
rcw,hold_slack_ns,0.006559
rcw,max_delays_ns,1
rcw,period_ns,1
rcw,power_mw,70.2243
rcw,setup_slack_ns,0.010036
rcw,synth_cells,117828
rcw,timed_endpoints,97150
rcw,wire_length_um,1.04309e+06
