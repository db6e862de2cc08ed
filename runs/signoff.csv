name,figure,value
hhd,bench_latency_cycles,8
hhd,bench_mpps,550.06
hhd,bench_mpps_298,298.02
hhd,bench_mpps_floor_epochs,545.76
hhd,bench_read_wait_cycles,32882
hhd,cell_area_um2,2192.02
hhd,core_area_um2,21029.3
hhd,die_area_um2,21673.3
hhd,excepted_endpoints,8
hhd,exceptions,10
hhd,hold_slack_ns,0.004349
hhd,max_delays_ns,2.727
hhd,period_ns,0.909
hhd,power_mw,46.7486
hhd,setup_slack_ns,0.027629
hhd,synth_cells,12088
hhd,timed_endpoints,14798
hhd,wire_length_um,173390
hhd_1_1,bench_latency_cycles,8
hhd_1_1,bench_mpps,550.06
hhd_1_1,bench_mpps_298,298.02
hhd_1_1,bench_mpps_floor_epochs,545.76
hhd_1_1,bench_read_wait_cycles,32882
hhd_1_1,cell_area_um2,2215.04
hhd_1_1,core_area_um2,21029.3
hhd_1_1,die_area_um2,21673.3
hhd_1_1,excepted_endpoints,8
hhd_1_1,exceptions,10
hhd_1_1,hold_slack_ns,0.003996
hhd_1_1,max_delays_ns,2.727
hhd_1_1,period_ns,0.909
hhd_1_1,power_mw,46.786
hhd_1_1,setup_slack_ns,0.027006
hhd_1_1,synth_cells,12073
hhd_1_1,timed_endpoints,14836
hhd_1_1,wire_length_um,175411
hhd_1_2,bench_latency_cycles,8
hhd_1_2,bench_mpps,550.06
hhd_1_2,bench_mpps_298,298.02
hhd_1_2,bench_mpps_floor_epochs,545.76
hhd_1_2,bench_read_wait_cycles,32882
hhd_1_2,cell_area_um2,2215.04
hhd_1_2,core_area_um2,21029.3
hhd_1_2,die_area_um2,21673.3
hhd_1_2,excepted_endpoints,8
hhd_1_2,exceptions,10
hhd_1_2,hold_slack_ns,0.003997
hhd_1_2,max_delays_ns,2.727
hhd_1_2,period_ns,0.909
hhd_1_2,power_mw,46.787
hhd_1_2,setup_slack_ns,0.026668
hhd_1_2,synth_cells,12072
hhd_1_2,timed_endpoints,14836
hhd_1_2,wire_length_um,175582
hhd_1_3,bench_latency_cycles,8
hhd_1_3,bench_mpps,550.06
hhd_1_3,bench_mpps_298,298.02
hhd_1_3,bench_mpps_floor_epochs,545.76
hhd_1_3,bench_read_wait_cycles,32882
hhd_1_3,cell_area_um2,2262.54
hhd_1_3,core_area_um2,21029.3
hhd_1_3,die_area_um2,21673.3
hhd_1_3,excepted_endpoints,8
hhd_1_3,exceptions,10
hhd_1_3,hold_slack_ns,0.008954
hhd_1_3,max_delays_ns,2.727
hhd_1_3,period_ns,0.909
hhd_1_3,power_mw,47.0044
hhd_1_3,setup_slack_ns,0.025574
hhd_1_3,synth_cells,12500
hhd_1_3,timed_endpoints,14862
hhd_1_3,wire_length_um,177831
hhd_1_3_port,bench_latency_cycles,8
hhd_1_3_port,bench_mpps,550.06
hhd_1_3_port,bench_mpps_298,298.02
hhd_1_3_port,bench_mpps_floor_epochs,545.76
hhd_1_3_port,bench_read_wait_cycles,32882
hhd_1_3_port,cell_area_um2,2262.54
hhd_1_3_port,core_area_um2,21029.3
hhd_1_3_port,die_area_um2,21673.3
hhd_1_3_port,excepted_endpoints,8
hhd_1_3_port,exceptions,10
hhd_1_3_port,hold_slack_ns,0.008954
hhd_1_3_port,max_delays_ns,2.727
hhd_1_3_port,period_ns,0.909
hhd_1_3_port,power_mw,27.1794
hhd_1_3_port,setup_slack_ns,0.025574
hhd_1_3_port,synth_cells,12500
hhd_1_3_port,timed_endpoints,14862
hhd_1_3_port,wire_length_um,177831
hhd_1_4,bench_latency_cycles,8
hhd_1_4,bench_mpps,550.06
hhd_1_4,bench_mpps_298,298.02
hhd_1_4,bench_mpps_floor_epochs,545.76
hhd_1_4,bench_read_wait_cycles,32882
hhd_1_4,cell_area_um2,2266.43
hhd_1_4,core_area_um2,21029.3
hhd_1_4,die_area_um2,21673.3
hhd_1_4,excepted_endpoints,8
hhd_1_4,exceptions,10
hhd_1_4,hold_slack_ns,0.00896
hhd_1_4,max_delays_ns,2.727
hhd_1_4,period_ns,0.909
hhd_1_4,power_mw,47.0625
hhd_1_4,setup_slack_ns,0.025561
hhd_1_4,synth_cells,12105
hhd_1_4,timed_endpoints,14862
hhd_1_4,wire_length_um,179208
hhd_1_4_port,bench_latency_cycles,8
hhd_1_4_port,bench_mpps,550.06
hhd_1_4_port,bench_mpps_298,298.02
hhd_1_4_port,bench_mpps_floor_epochs,545.76
hhd_1_4_port,bench_read_wait_cycles,32882
hhd_1_4_port,cell_area_um2,2266.43
hhd_1_4_port,core_area_um2,21029.3
hhd_1_4_port,die_area_um2,21673.3
hhd_1_4_port,excepted_endpoints,8
hhd_1_4_port,exceptions,10
hhd_1_4_port,hold_slack_ns,0.00896
hhd_1_4_port,max_delays_ns,2.727
hhd_1_4_port,period_ns,0.909
hhd_1_4_port,power_mw,27.7346
hhd_1_4_port,setup_slack_ns,0.025561
hhd_1_4_port,synth_cells,12105
hhd_1_4_port,timed_endpoints,14862
hhd_1_4_port,wire_length_um,179208
hhd_400g,bench_latency_cycles,8
hhd_400g,bench_mpps,605.33
hhd_400g,bench_mpps_298,327.97
hhd_400g,bench_mpps_floor_epochs,600.6
hhd_400g,bench_read_wait_cycles,32882
hhd_400g,cell_area_um2,2248.75
hhd_400g,core_area_um2,21029.3
hhd_400g,die_area_um2,21673.3
hhd_400g,excepted_endpoints,8
hhd_400g,exceptions,10
hhd_400g,hold_slack_ns,0.006786
hhd_400g,max_delays_ns,2.478
hhd_400g,period_ns,0.826
hhd_400g,power_mw,51.612
hhd_400g,setup_slack_ns,0.018988
hhd_400g,synth_cells,12203
hhd_400g,timed_endpoints,14836
hhd_400g,wire_length_um,178097
