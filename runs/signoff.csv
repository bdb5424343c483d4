name,figure,value
creekbed,bench_cycles_per_subcarrier,3
creekbed,bench_rb_latency_cycles,17
creekbed,cell_area_um2,19610.5
creekbed,core_area_um2,160231
creekbed,die_area_um2,163840
creekbed,excepted_endpoints,1524
creekbed,exceptions,33
creekbed,hold_slack_ns,0.002502
creekbed,max_delays_ns,0.678
creekbed,period_ns,0.678168
creekbed,power_mw,459.94
creekbed,setup_slack_ns,0.015167
creekbed,synth_cells,86032
creekbed,timed_endpoints,114447
creekbed,wire_length_um,1.30828e+06
creekbed_section_id,bench_cycles_per_subcarrier,3
creekbed_section_id,bench_rb_latency_cycles,17
creekbed_section_id,cell_area_um2,15467.1
creekbed_section_id,core_area_um2,160231
creekbed_section_id,die_area_um2,163840
creekbed_section_id,excepted_endpoints,833
creekbed_section_id,exceptions,29
creekbed_section_id,hold_slack_ns,0.002385
creekbed_section_id,max_delays_ns,0.678
creekbed_section_id,period_ns,0.678168
creekbed_section_id,power_mw,449.974
creekbed_section_id,setup_slack_ns,0.011904
creekbed_section_id,synth_cells,66978
creekbed_section_id,timed_endpoints,95524
creekbed_section_id,wire_length_um,1.07839e+06
lane,bench_cycles_per_subcarrier,3
lane,bench_rb_latency_cycles,17
lane,cell_area_um2,3707.21
lane,core_area_um2,5416.76
lane,die_area_um2,5808
lane,excepted_endpoints,12
lane,exceptions,7
lane,hold_slack_ns,0.007071
lane,max_delays_ns,0.678
lane,period_ns,0.678168
lane,power_mw,19.6359
lane,setup_slack_ns,0.024324
lane,synth_cells,21083
lane,timed_endpoints,19827
lane,wire_length_um,97464.3
