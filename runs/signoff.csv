name,figure,value
clb,bench_cycles,5973
clb,bench_idle_end_ns,3092.5
clb,bench_idle_start_ns,1592.5
clb,bench_rx_frames_per_cycle,1
clb,bench_rx_latency_cycles,6
clb,bench_tx_frames_per_cycle,1
clb,bench_tx_latency_cycles,5
clb,bench_workload_end_ns,4512.5
clb,bench_workload_start_ns,2512.5
clb,cell_area_um2,6218.28
clb,core_area_um2,30850.7
clb,die_area_um2,31661.3
clb,excepted_endpoints,812
clb,exceptions,10
clb,hold_slack_ns,0.009644
clb,max_delays_ns,1
clb,period_ns,1
clb,power_mw,126.155
clb,setup_slack_ns,0.01043
clb,synth_cells,28534
clb,timed_endpoints,40242
clb,wire_length_um,444047
clb_eco1,bench_cycles,5973
clb_eco1,bench_idle_end_ns,3092.5
clb_eco1,bench_idle_start_ns,1592.5
clb_eco1,bench_rx_frames_per_cycle,1
clb_eco1,bench_rx_latency_cycles,6
clb_eco1,bench_tx_frames_per_cycle,1
clb_eco1,bench_tx_latency_cycles,5
clb_eco1,bench_workload_end_ns,4512.5
clb_eco1,bench_workload_start_ns,2512.5
clb_eco1,cell_area_um2,6329.08
clb_eco1,core_area_um2,30850.7
clb_eco1,die_area_um2,31661.3
clb_eco1,excepted_endpoints,812
clb_eco1,exceptions,10
clb_eco1,hold_slack_ns,0.003642
clb_eco1,max_delays_ns,1
clb_eco1,period_ns,1
clb_eco1,power_mw,127.966
clb_eco1,setup_slack_ns,0.018762
clb_eco1,synth_cells,28534
clb_eco1,timed_endpoints,40660
clb_eco1,wire_length_um,438086
