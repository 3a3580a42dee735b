name,figure,value
rate_est,bench_block_cycles,568
rate_est,cell_area_um2,12351.7
rate_est,core_area_um2,33010.1
rate_est,die_area_um2,33828.3
rate_est,excepted_endpoints,0
rate_est,exceptions,1
rate_est,hold_slack_ns,0.00489
rate_est,period_ns,0.889
rate_est,power_mw,128.37
rate_est,setup_slack_ns,0.016666
rate_est,synth_cells,80430
rate_est,timed_endpoints,66991
rate_est,wire_length_um,477202
