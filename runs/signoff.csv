name,figure,value
lane,bench_cycles_per_subcarrier,3
lane,bench_rb_latency_cycles,17
lane,cell_area_um2,3777.42
lane,core_area_um2,5416.76
lane,die_area_um2,5808
lane,excepted_endpoints,12
lane,exceptions,7
lane,hold_slack_ns,0.008084
lane,max_delays_ns,0.678
lane,period_ns,0.678168
lane,power_mw,19.7698
lane,setup_slack_ns,0.032997
lane,synth_cells,21083
lane,timed_endpoints,19827
lane,wire_length_um,96697.2
