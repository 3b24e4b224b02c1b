name,figure,value
tpg,bench_inject_cycles,9
tpg,bench_write256_cycles,17
tpg,cell_area_um2,12904.1
tpg,core_area_um2,65609.5
tpg,die_area_um2,67901.3
tpg,excepted_endpoints,1770
tpg,exceptions,21
tpg,hold_slack_ns,0.00584
tpg,max_delays_ns,0.625
tpg,period_ns,0.625
tpg,power_mw,270.26
tpg,setup_slack_ns,0.019633
tpg,synth_cells,71393
tpg,timed_endpoints,108308
tpg,wire_length_um,1.13313e+06
