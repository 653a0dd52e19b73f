name,figure,value
txg,bench_descriptor_turnaround_clocks,82
txg,bench_idle_end_ns,1863.4
txg,bench_idle_start_ns,485.4
txg,bench_large_beats_per_clock,0.564
txg,bench_linux_beats_per_clock,0.522
txg,bench_linux_beats_per_clock_seed_1,0.523
txg,bench_linux_beats_per_clock_seed_2,0.522
txg,bench_linux_beats_per_clock_seed_3,0.525
txg,bench_linux_beats_per_clock_seed_4,0.524
txg,bench_linux_beats_per_clock_seed_5,0.526
txg,bench_read_latency_cycles,5
txg,bench_single_queue_bound_clocks_per_packet,6.266
txg,bench_single_queue_clocks_per_packet,5.291
txg,bench_small_clocks_per_packet,5.16
txg,bench_small_fragments_clocks_per_packet,5.727
txg,bench_small_fragments_two_across_clocks_per_packet,5.906
txg,bench_small_two_fragments_clocks_per_packet,5.287
txg,bench_workload_end_ns,7724.72
txg,bench_workload_start_ns,3233.82
txg,cell_area_um2,21315.2
txg,core_area_um2,51463.5
txg,die_area_um2,53450.4
txg,excepted_endpoints,320
txg,exceptions,6
txg,hold_slack_ns,0.014213
txg,max_delays_ns,0.689
txg,period_ns,0.689
txg,power_mw,156.762
txg,setup_slack_ns,0.012066
txg,synth_cells,102828
txg,timed_endpoints,136740
txg,wire_length_um,1.28644e+06
