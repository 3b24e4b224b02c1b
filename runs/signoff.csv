name,figure,value
tpg,bench_inject_cycles,9
tpg,bench_write256_cycles,17
tpg,cell_area_um2,12987.3
tpg,core_area_um2,66750.7
tpg,die_area_um2,69061.1
tpg,excepted_endpoints,1771
tpg,exceptions,22
tpg,hold_slack_ns,0.000677
tpg,max_delays_ns,0.625
tpg,period_ns,0.625
tpg,power_mw,289.61
tpg,setup_slack_ns,0.013703
tpg,synth_cells,78251
tpg,timed_endpoints,107110
tpg,wire_length_um,1.17643e+06
