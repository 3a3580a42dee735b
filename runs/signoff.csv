name,figure,value
rate_est,bench_block_cycles,568
rate_est,cell_area_um2,11488.8
rate_est,core_area_um2,33010.1
rate_est,die_area_um2,33828.3
rate_est,excepted_endpoints,0
rate_est,exceptions,1
rate_est,hold_slack_ns,0.004082
rate_est,period_ns,0.889
rate_est,power_mw,105.163
rate_est,setup_slack_ns,0.022861
rate_est,synth_cells,68271
rate_est,timed_endpoints,67075
rate_est,wire_length_um,456493
rate_est_eco1,bench_block_cycles,568
rate_est_eco1,cell_area_um2,11373.5
rate_est_eco1,core_area_um2,33010.1
rate_est_eco1,die_area_um2,33828.3
rate_est_eco1,excepted_endpoints,0
rate_est_eco1,exceptions,1
rate_est_eco1,hold_slack_ns,0.00547
rate_est_eco1,period_ns,0.889
rate_est_eco1,power_mw,104.772
rate_est_eco1,setup_slack_ns,0.010485
rate_est_eco1,synth_cells,68074
rate_est_eco1,timed_endpoints,67075
rate_est_eco1,wire_length_um,453699
