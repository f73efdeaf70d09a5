name,figure,value
rx_port,bench_release_latency,20
rx_port,bench_round_cycles,64
rx_port,cell_area_um2,10684.8
rx_port,core_area_um2,15704.4
rx_port,die_area_um2,15956.4
rx_port,excepted_endpoints,14778
rx_port,exceptions,21
rx_port,hold_slack_ns,0.010617
rx_port,max_delays_ns,0.6
rx_port,period_ns,0.7407
rx_port,power_mw,27.397
rx_port,setup_slack_ns,0.039667
rx_port,synth_cells,62948
rx_port,timed_endpoints,59186
rx_port,wire_length_um,437897
