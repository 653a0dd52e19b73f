name,figure,value
txg,bench_descriptor_turnaround_clocks,90
txg,bench_idle_end_ns,1863.4
txg,bench_idle_start_ns,485.4
txg,bench_large_beats_per_clock,0.538
txg,bench_linux_beats_per_clock,0.486
txg,bench_linux_beats_per_clock_seed_1,0.487
txg,bench_linux_beats_per_clock_seed_2,0.486
txg,bench_linux_beats_per_clock_seed_3,0.489
txg,bench_linux_beats_per_clock_seed_4,0.487
txg,bench_linux_beats_per_clock_seed_5,0.488
txg,bench_read_latency_cycles,5
txg,bench_single_queue_bound_clocks_per_packet,6.391
txg,bench_single_queue_clocks_per_packet,5.375
txg,bench_small_clocks_per_packet,5.517
txg,bench_small_fragments_clocks_per_packet,19.943
txg,bench_workload_end_ns,8049.93
txg,bench_workload_start_ns,3346.13
txg,cell_area_um2,22644.1
txg,core_area_um2,51463.5
txg,die_area_um2,53450.4
txg,excepted_endpoints,320
txg,exceptions,6
txg,hold_slack_ns,0.014353
txg,max_delays_ns,0.689
txg,period_ns,0.689
txg,power_mw,168.279
txg,setup_slack_ns,0.010048
txg,synth_cells,104174
txg,timed_endpoints,127742
txg,wire_length_um,1.16324e+06
