name,figure,value
hazelwood_egq,bench_cut_through_cycles,7
hazelwood_egq,bench_egress_gbps,51.2
hazelwood_egq,bench_idle_end_ns,3739.3
hazelwood_egq,bench_idle_start_ns,78.4
hazelwood_egq,bench_ingress_gbps,51.2
hazelwood_egq,bench_load_end_ns,5578.4
hazelwood_egq,bench_load_start_ns,578.4
hazelwood_egq,bench_partial_end_ns,4328.4
hazelwood_egq,bench_partial_ingress_gbps,12.8
hazelwood_egq,bench_partial_start_ns,328.4
hazelwood_egq,cell_area_um2,9761.51
hazelwood_egq,core_area_um2,19864.2
hazelwood_egq,die_area_um2,21136.3
hazelwood_egq,excepted_endpoints,14276
hazelwood_egq,exceptions,17
hazelwood_egq,hold_slack_ns,0.005191
hazelwood_egq,max_delays_ns,11.25
hazelwood_egq,period_ns,1.25
hazelwood_egq,power_mw,34.3618
hazelwood_egq,setup_slack_ns,0.010019
hazelwood_egq,synth_cells,53665
hazelwood_egq,timed_endpoints,42214
hazelwood_egq,wire_length_um,495775
