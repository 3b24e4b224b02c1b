name,figure,value
tpg,bench_inject_cycles,9
tpg,bench_write256_cycles,17
tpg,cell_area_um2,13038.5
tpg,core_area_um2,65521.8
tpg,die_area_um2,67811.7
tpg,excepted_endpoints,1762
tpg,exceptions,21
tpg,hold_slack_ns,0.00656
tpg,max_delays_ns,0.625
tpg,period_ns,0.625
tpg,power_mw,170.183
tpg,setup_slack_ns,0.008657
tpg,synth_cells,70726
tpg,timed_endpoints,106040
tpg,wire_length_um,1.17767e+06
tpg_tall,bench_inject_cycles,9
tpg_tall,bench_write256_cycles,17
tpg_tall,cell_area_um2,12820.8
tpg_tall,core_area_um2,65318.4
tpg_tall,die_area_um2,67576.6
tpg_tall,excepted_endpoints,1762
tpg_tall,exceptions,21
tpg_tall,hold_slack_ns,0.006955
tpg_tall,max_delays_ns,0.625
tpg_tall,period_ns,0.625
tpg_tall,power_mw,167.881
tpg_tall,setup_slack_ns,0.016104
tpg_tall,synth_cells,70726
tpg_tall,timed_endpoints,105995
tpg_tall,wire_length_um,1.08087e+06
