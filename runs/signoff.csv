name,figure,value
seg_cluster,bench_cycles,3034
seg_cluster,bench_latency_cycles,15
seg_cluster,bench_quiet_from_ns,2708.4
seg_cluster,bench_quiet_to_ns,2930.6
seg_cluster,bench_rx_beats_per_cycle,1
seg_cluster,bench_steady_from_ns,459.2
seg_cluster,bench_steady_to_ns,1348.2
seg_cluster,cell_area_um2,4716.88
seg_cluster,core_area_um2,307773
seg_cluster,die_area_um2,313103
seg_cluster,excepted_endpoints,57
seg_cluster,exceptions,4
seg_cluster,hold_slack_ns,0.000702
seg_cluster,period_ns,0.889
seg_cluster,power_mw,584.575
seg_cluster,setup_slack_ns,0.003285
seg_cluster,synth_cells,16587
seg_cluster,timed_endpoints,24681
seg_cluster,wire_length_um,1.1695e+06
seg_port,bench_cycles,3034
seg_port,bench_latency_cycles,15
seg_port,bench_quiet_from_ns,2708.4
seg_port,bench_quiet_to_ns,2930.6
seg_port,bench_rx_beats_per_cycle,1
seg_port,bench_steady_from_ns,459.2
seg_port,bench_steady_to_ns,1348.2
seg_port,cell_area_um2,9696.02
seg_port,core_area_um2,31700
seg_port,die_area_um2,33338.5
seg_port,excepted_endpoints,104
seg_port,exceptions,8
seg_port,hold_slack_ns,0.001513
seg_port,max_delays_ns,0.889
seg_port,period_ns,0.889
seg_port,power_mw,92.7688
seg_port,setup_slack_ns,0.005782
seg_port,synth_cells,46227
seg_port,timed_endpoints,52832
seg_port,wire_length_um,506864
