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
lestes_orx-eco1,bench_aligned_per_valid_cycle,1
lestes_orx-eco1,cell_area_um2,910143
lestes_orx-eco1,core_area_um2,2.49807e+06
lestes_orx-eco1,die_area_um2,2.57191e+06
lestes_orx-eco1,excepted_endpoints,584
lestes_orx-eco1,exceptions,8
lestes_orx-eco1,hold_slack_ns,0.094337
lestes_orx-eco1,max_delays_ns,7
lestes_orx-eco1,period_ns,7.272
lestes_orx-eco1,power_mw,50.2395
lestes_orx-eco1,setup_slack_ns,0.347951
lestes_orx-eco1,synth_cells,57328
lestes_orx-eco1,timed_endpoints,23682
lestes_orx-eco1,wire_length_um,3.7689e+06
lestes_orx-eco2,bench_aligned_per_valid_cycle,1
lestes_orx-eco2,cell_area_um2,910558
lestes_orx-eco2,core_area_um2,2.49807e+06
lestes_orx-eco2,die_area_um2,2.57191e+06
lestes_orx-eco2,excepted_endpoints,584
lestes_orx-eco2,exceptions,8
lestes_orx-eco2,hold_slack_ns,0.094352
lestes_orx-eco2,max_delays_ns,7
lestes_orx-eco2,period_ns,7.272
lestes_orx-eco2,power_mw,38.1469
lestes_orx-eco2,setup_slack_ns,0.26924
lestes_orx-eco2,synth_cells,57455
lestes_orx-eco2,timed_endpoints,23682
lestes_orx-eco2,wire_length_um,3.77331e+06
lestes_orx-eco3,bench_aligned_per_valid_cycle,1
lestes_orx-eco3,cell_area_um2,922840
lestes_orx-eco3,core_area_um2,2.49807e+06
lestes_orx-eco3,die_area_um2,2.57191e+06
lestes_orx-eco3,excepted_endpoints,584
lestes_orx-eco3,exceptions,8
lestes_orx-eco3,hold_slack_ns,0.090352
lestes_orx-eco3,max_delays_ns,7
lestes_orx-eco3,period_ns,7.272
lestes_orx-eco3,power_mw,27.1481
lestes_orx-eco3,setup_slack_ns,0.222928
lestes_orx-eco3,synth_cells,55656
lestes_orx-eco3,timed_endpoints,24242
lestes_orx-eco3,wire_length_um,3.6609e+06
lestes_orx-r2,bench_aligned_per_valid_cycle,1
lestes_orx-r2,cell_area_um2,922840
lestes_orx-r2,core_area_um2,2.49807e+06
lestes_orx-r2,die_area_um2,2.57191e+06
lestes_orx-r2,excepted_endpoints,584
lestes_orx-r2,exceptions,8
lestes_orx-r2,hold_slack_ns,0.090352
lestes_orx-r2,max_delays_ns,7
lestes_orx-r2,period_ns,7.272
lestes_orx-r2,power_mw,27.1461
lestes_orx-r2,setup_slack_ns,0.222851
lestes_orx-r2,synth_cells,55651
lestes_orx-r2,timed_endpoints,24238
lestes_orx-r2,wire_length_um,3.66058e+06
lestes_orx-r3,achieved_period_ns,6.15778
lestes_orx-r3,bench_aligned_per_valid_cycle,1
lestes_orx-r3,cell_area_um2,946264
lestes_orx-r3,core_area_um2,2.49807e+06
lestes_orx-r3,die_area_um2,2.57191e+06
lestes_orx-r3,excepted_endpoints,592
lestes_orx-r3,exceptions,8
lestes_orx-r3,hold_slack_ns,0.081949
lestes_orx-r3,max_delays_ns,12.2
lestes_orx-r3,period_ns,6.51
lestes_orx-r3,power_mw,28.0558
lestes_orx-r3,setup_slack_ns,0.352216
lestes_orx-r3,synth_cells,56430
lestes_orx-r3,timed_endpoints,24272
lestes_orx-r3,wire_length_um,3.78415e+06
