name,figure,value
lestes_orx,bench_aligned_per_valid_cycle,1
lestes_orx,cell_area_um2,910067
lestes_orx,core_area_um2,2.49807e+06
lestes_orx,die_area_um2,2.57191e+06
lestes_orx,excepted_endpoints,584
lestes_orx,exceptions,8
lestes_orx,hold_slack_ns,0.094337
lestes_orx,max_delays_ns,7
lestes_orx,period_ns,7.272
lestes_orx,power_mw,38.1385
lestes_orx,setup_slack_ns,0.347951
lestes_orx,synth_cells,57329
lestes_orx,timed_endpoints,23682
lestes_orx,wire_length_um,3.76547e+06
