name,figure,value
inversion_stf,bench_release_latency,20
inversion_stf,bench_round_cycles,64
inversion_stf,cell_area_um2,8009.22
inversion_stf,core_area_um2,83473.6
inversion_stf,die_area_um2,84064.8
inversion_stf,excepted_endpoints,12364
inversion_stf,exceptions,11
inversion_stf,hold_slack_ns,0.011078
inversion_stf,max_delays_ns,0.6
inversion_stf,period_ns,0.7407
inversion_stf,power_mw,167.226
inversion_stf,setup_slack_ns,0.001454
inversion_stf,synth_cells,29984
inversion_stf,timed_endpoints,55760
inversion_stf,wire_length_um,379385
inversion_stf_2_0,bench_release_latency,20
inversion_stf_2_0,bench_round_cycles,64
inversion_stf_2_0,cell_area_um2,7988.21
inversion_stf_2_0,core_area_um2,74029.1
inversion_stf_2_0,die_area_um2,74582.4
inversion_stf_2_0,excepted_endpoints,12364
inversion_stf_2_0,exceptions,11
inversion_stf_2_0,hold_slack_ns,0.008391
inversion_stf_2_0,max_delays_ns,0.6
inversion_stf_2_0,period_ns,0.7407
inversion_stf_2_0,power_mw,121.728
inversion_stf_2_0,setup_slack_ns,0.008655
inversion_stf_2_0,synth_cells,30142
inversion_stf_2_0,timed_endpoints,55808
inversion_stf_2_0,wire_length_um,348996
inversion_stf_eco,bench_release_latency,20
inversion_stf_eco,bench_round_cycles,64
inversion_stf_eco,cell_area_um2,8009.65
inversion_stf_eco,core_area_um2,83473.6
inversion_stf_eco,die_area_um2,84064.8
inversion_stf_eco,excepted_endpoints,12364
inversion_stf_eco,exceptions,11
inversion_stf_eco,hold_slack_ns,0.011206
inversion_stf_eco,max_delays_ns,0.6
inversion_stf_eco,period_ns,0.7407
inversion_stf_eco,power_mw,167.221
inversion_stf_eco,setup_slack_ns,0.001584
inversion_stf_eco,synth_cells,29983
inversion_stf_eco,timed_endpoints,55760
inversion_stf_eco,wire_length_um,379704
inversion_stf_power,bench_release_latency,20
inversion_stf_power,bench_round_cycles,64
inversion_stf_power,cell_area_um2,8009.65
inversion_stf_power,core_area_um2,83473.6
inversion_stf_power,die_area_um2,84064.8
inversion_stf_power,excepted_endpoints,12364
inversion_stf_power,exceptions,11
inversion_stf_power,hold_slack_ns,0.011206
inversion_stf_power,max_delays_ns,0.6
inversion_stf_power,period_ns,0.7407
inversion_stf_power,power_mw,166.924
inversion_stf_power,setup_slack_ns,0.001584
inversion_stf_power,synth_cells,47024
inversion_stf_power,timed_endpoints,55760
inversion_stf_power,wire_length_um,379704
rx_port,bench_release_latency,20
rx_port,bench_round_cycles,64
rx_port,cell_area_um2,10746.7
rx_port,core_area_um2,15704.4
rx_port,die_area_um2,15956.4
rx_port,excepted_endpoints,14778
rx_port,exceptions,21
rx_port,hold_slack_ns,0.009329
rx_port,max_delays_ns,0.6
rx_port,period_ns,0.7407
rx_port,power_mw,27.5153
rx_port,setup_slack_ns,0.016327
rx_port,synth_cells,62948
rx_port,timed_endpoints,59186
rx_port,wire_length_um,439443
rx_port_2_0,bench_release_latency,20
rx_port_2_0,bench_round_cycles,64
rx_port_2_0,cell_area_um2,9571.03
rx_port_2_0,core_area_um2,13373.9
rx_port_2_0,die_area_um2,13606.8
rx_port_2_0,excepted_endpoints,14778
rx_port_2_0,exceptions,21
rx_port_2_0,hold_slack_ns,0.006826
rx_port_2_0,max_delays_ns,0.6
rx_port_2_0,period_ns,0.7407
rx_port_2_0,power_mw,16.0895
rx_port_2_0,setup_slack_ns,0.016112
rx_port_2_0,synth_cells,45559
rx_port_2_0,timed_endpoints,59698
rx_port_2_0,wire_length_um,405505
rx_port_eco,bench_release_latency,20
rx_port_eco,bench_round_cycles,64
rx_port_eco,cell_area_um2,10746.8
rx_port_eco,core_area_um2,15704.4
rx_port_eco,die_area_um2,15956.4
rx_port_eco,excepted_endpoints,14778
rx_port_eco,exceptions,21
rx_port_eco,hold_slack_ns,0.009329
rx_port_eco,max_delays_ns,0.6
rx_port_eco,period_ns,0.7407
rx_port_eco,power_mw,27.5135
rx_port_eco,setup_slack_ns,0.018966
rx_port_eco,synth_cells,62959
rx_port_eco,timed_endpoints,59186
rx_port_eco,wire_length_um,439457
rx_port_power,bench_release_latency,20
rx_port_power,bench_round_cycles,64
rx_port_power,cell_area_um2,10746.8
rx_port_power,core_area_um2,15704.4
rx_port_power,die_area_um2,15956.4
rx_port_power,excepted_endpoints,14778
rx_port_power,exceptions,21
rx_port_power,hold_slack_ns,0.009329
rx_port_power,max_delays_ns,0.6
rx_port_power,period_ns,0.7407
rx_port_power,power_mw,27.4811
rx_port_power,setup_slack_ns,0.019865
rx_port_power,synth_cells,69576
rx_port_power,timed_endpoints,59186
rx_port_power,wire_length_um,439457
