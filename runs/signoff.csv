name,figure,value
danube_duc,bench_block_cycles,1156.7
danube_duc,cell_area_um2,9995.17
danube_duc,core_area_um2,36461.7
danube_duc,die_area_um2,38152.5
danube_duc,excepted_endpoints,18
danube_duc,exceptions,10
danube_duc,hold_slack_ns,0.005003
danube_duc,max_delays_ns,3
danube_duc,period_ns,1
danube_duc,power_mw,99.5297
danube_duc,setup_slack_ns,0.032894
danube_duc,synth_cells,65130
danube_duc,timed_endpoints,51380
danube_duc,wire_length_um,404165
danube_duc_interval,bench_block_cycles,1156.7
danube_duc_interval,cell_area_um2,10094.4
danube_duc_interval,core_area_um2,36461.7
danube_duc_interval,die_area_um2,38152.5
danube_duc_interval,excepted_endpoints,18
danube_duc_interval,exceptions,10
danube_duc_interval,hold_slack_ns,0.003855
danube_duc_interval,max_delays_ns,3
danube_duc_interval,period_ns,1
danube_duc_interval,power_mw,99.7469
danube_duc_interval,setup_slack_ns,0.033042
danube_duc_interval,synth_cells,65967
danube_duc_interval,timed_endpoints,51808
danube_duc_interval,wire_length_um,411939
danube_duc_leakage,bench_block_cycles,1156.7
danube_duc_leakage,cell_area_um2,10094.4
danube_duc_leakage,core_area_um2,36461.7
danube_duc_leakage,die_area_um2,38152.5
danube_duc_leakage,excepted_endpoints,18
danube_duc_leakage,exceptions,10
danube_duc_leakage,hold_slack_ns,0.003855
danube_duc_leakage,max_delays_ns,3
danube_duc_leakage,period_ns,1
danube_duc_leakage,power_mw,98.7189
danube_duc_leakage,setup_slack_ns,0.021054
danube_duc_leakage,synth_cells,65967
danube_duc_leakage,timed_endpoints,51808
danube_duc_leakage,wire_length_um,411939
