name,figure,value
estuary_hc,bench_fill_windows_per_cycle,0.25
estuary_hc,bench_read_latency_cycles,7
estuary_hc,bench_ring_latency_cycles,2
estuary_hc,bench_thread_accesses_per_cycle,3.156
estuary_hc,bench_writeback_windows_per_cycle,0.25
estuary_hc,cell_area_um2,15634
estuary_hc,core_area_um2,51253.1
estuary_hc,die_area_um2,53346.4
estuary_hc,excepted_endpoints,8
estuary_hc,exceptions,8
estuary_hc,hold_slack_ns,0.002143
estuary_hc,max_delays_ns,0.833
estuary_hc,period_ns,0.833
estuary_hc,power_mw,188.433
estuary_hc,setup_slack_ns,0.005951
estuary_hc,synth_cells,82370
estuary_hc,timed_endpoints,82678
estuary_hc,wire_length_um,1.29279e+06
