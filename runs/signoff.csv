name,figure,value
lestes_orx,bench_aligned_per_valid_cycle,1
lestes_orx,cell_area_um2,863526
lestes_orx,core_area_um2,2.55086e+06
lestes_orx,die_area_um2,2.62529e+06
lestes_orx,excepted_endpoints,584
lestes_orx,exceptions,8
lestes_orx,hold_slack_ns,0.090269
lestes_orx,max_delays_ns,7
lestes_orx,period_ns,7.272
lestes_orx,power_mw,37.449
lestes_orx,setup_slack_ns,0.322074
lestes_orx,synth_cells,54246
lestes_orx,timed_endpoints,22334
lestes_orx,wire_length_um,3.57545e+06
