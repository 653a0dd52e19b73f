name,figure,value
txg,bench_idle_end_ns,1863.4
txg,bench_idle_start_ns,485.4
txg,bench_large_beats_per_clock,0.444
txg,bench_linux_beats_per_clock,0.401
txg,bench_read_latency_cycles,5
txg,bench_single_queue_bound_clocks_per_packet,41.375
txg,bench_single_queue_clocks_per_packet,39.509
txg,bench_small_clocks_per_packet,5.517
txg,bench_small_fragments_clocks_per_packet,19.943
txg,bench_workload_end_ns,9190.2
txg,bench_workload_start_ns,3476.3
txg,cell_area_um2,20809.9
txg,core_area_um2,51463.5
txg,die_area_um2,53450.4
txg,excepted_endpoints,320
txg,exceptions,6
txg,hold_slack_ns,0.012287
txg,max_delays_ns,0.689
txg,period_ns,0.689
txg,power_mw,150.438
txg,setup_slack_ns,0.005848
txg,synth_cells,90988
txg,timed_endpoints,127742
txg,wire_length_um,1.08284e+06
