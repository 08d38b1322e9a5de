name,figure,value
fcl,bench_latency_cycles,16
fcl,bench_throughput_mrps,1062
fcl,bench_window_end_ns,156593
fcl,bench_window_start_ns,152829
fcl,cell_area_um2,9113.35
fcl,core_area_um2,17485
fcl,die_area_um2,18653.2
fcl,excepted_endpoints,25900
fcl,exceptions,29
fcl,hold_slack_ns,0.003019
fcl,max_delays_ns,15.941
fcl,period_ns,0.941
fcl,power_mw,56.6558
fcl,setup_slack_ns,0.017336
fcl,synth_cells,44796
fcl,timed_endpoints,63734
fcl,wire_length_um,352309
