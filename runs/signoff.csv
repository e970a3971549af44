name,figure,value
aldhibah_rtr,bench_cycles,2937
aldhibah_rtr,bench_idle_latency_cycles,6
aldhibah_rtr,bench_throughput_gbps,544
aldhibah_rtr,cell_area_um2,10739.9
aldhibah_rtr,core_area_um2,23950.3
aldhibah_rtr,die_area_um2,24810.5
aldhibah_rtr,excepted_endpoints,3656
aldhibah_rtr,exceptions,14
aldhibah_rtr,hold_slack_ns,0.008024
aldhibah_rtr,max_delays_ns,1.1765
aldhibah_rtr,period_ns,1.1765
aldhibah_rtr,power_mw,66.2817
aldhibah_rtr,setup_slack_ns,0.198059
aldhibah_rtr,synth_cells,63529
aldhibah_rtr,timed_endpoints,58994
aldhibah_rtr,wire_length_um,518038
aldhibah_rtr_1ghz,bench_cycles,3232
aldhibah_rtr_1ghz,bench_idle_latency_cycles,6
aldhibah_rtr_1ghz,bench_throughput_gbps,544
aldhibah_rtr_1ghz,cell_area_um2,11398.8
aldhibah_rtr_1ghz,core_area_um2,23950.3
aldhibah_rtr_1ghz,die_area_um2,24810.5
aldhibah_rtr_1ghz,excepted_endpoints,3656
aldhibah_rtr_1ghz,exceptions,14
aldhibah_rtr_1ghz,hold_slack_ns,0.005229
aldhibah_rtr_1ghz,max_delays_ns,1
aldhibah_rtr_1ghz,period_ns,1
aldhibah_rtr_1ghz,power_mw,75.8933
aldhibah_rtr_1ghz,setup_slack_ns,0.076258
aldhibah_rtr_1ghz,synth_cells,64426
aldhibah_rtr_1ghz,throughput_gbps,640
aldhibah_rtr_1ghz,timed_endpoints,58994
aldhibah_rtr_1ghz,wire_length_um,529248
aldhibah_rtr_b0,bench_cycles,2937
aldhibah_rtr_b0,bench_idle_latency_cycles,6
aldhibah_rtr_b0,bench_throughput_gbps,544
aldhibah_rtr_b0,cell_area_um2,10745.3
aldhibah_rtr_b0,core_area_um2,23950.3
aldhibah_rtr_b0,die_area_um2,24810.5
aldhibah_rtr_b0,eco_cells_added_or_resized,87
aldhibah_rtr_b0,excepted_endpoints,3656
aldhibah_rtr_b0,exceptions,14
aldhibah_rtr_b0,hold_slack_ns,0.00467
aldhibah_rtr_b0,max_delays_ns,1.1765
aldhibah_rtr_b0,period_ns,1.1765
aldhibah_rtr_b0,power_mw,66.2852
aldhibah_rtr_b0,setup_slack_ns,0.198013
aldhibah_rtr_b0,synth_cells,63529
aldhibah_rtr_b0,timed_endpoints,58994
aldhibah_rtr_b0,wire_length_um,518115
aldhibah_rtr_b1,bench_cycles,2937
aldhibah_rtr_b1,bench_idle_latency_cycles,6
aldhibah_rtr_b1,bench_throughput_gbps,544
aldhibah_rtr_b1,cell_area_um2,10826
aldhibah_rtr_b1,core_area_um2,23950.3
aldhibah_rtr_b1,die_area_um2,24810.5
aldhibah_rtr_b1,eco_cells_added_or_resized,821
aldhibah_rtr_b1,excepted_endpoints,3656
aldhibah_rtr_b1,exceptions,14
aldhibah_rtr_b1,hold_slack_ns,0.004672
aldhibah_rtr_b1,max_delays_ns,1.1765
aldhibah_rtr_b1,period_ns,1.1765
aldhibah_rtr_b1,power_mw,66.2939
aldhibah_rtr_b1,setup_slack_ns,0.191274
aldhibah_rtr_b1,synth_cells,63743
aldhibah_rtr_b1,timed_endpoints,58998
aldhibah_rtr_b1,wire_length_um,521149
aldhibah_rtr_b2,bench_cycles,2937
aldhibah_rtr_b2,bench_idle_latency_cycles,6
aldhibah_rtr_b2,bench_throughput_gbps,544
aldhibah_rtr_b2,cell_area_um2,10826
aldhibah_rtr_b2,core_area_um2,23950.3
aldhibah_rtr_b2,die_area_um2,24810.5
aldhibah_rtr_b2,excepted_endpoints,3656
aldhibah_rtr_b2,exceptions,14
aldhibah_rtr_b2,hold_slack_ns,0.004672
aldhibah_rtr_b2,max_delays_ns,1.1765
aldhibah_rtr_b2,period_ns,1.1765
aldhibah_rtr_b2,power_mw,66.2947
aldhibah_rtr_b2,setup_slack_ns,0.191241
aldhibah_rtr_b2,synth_cells,63168
aldhibah_rtr_b2,timed_endpoints,58998
aldhibah_rtr_b2,wire_length_um,522214
aldhibah_rtr_compact,bench_cycles,2937
aldhibah_rtr_compact,bench_idle_latency_cycles,6
aldhibah_rtr_compact,bench_throughput_gbps,544
aldhibah_rtr_compact,cell_area_um2,11073.7
aldhibah_rtr_compact,core_area_um2,19017.8
aldhibah_rtr_compact,die_area_um2,19785.1
aldhibah_rtr_compact,excepted_endpoints,3656
aldhibah_rtr_compact,exceptions,14
aldhibah_rtr_compact,hold_slack_ns,0.007237
aldhibah_rtr_compact,max_delays_ns,1.1765
aldhibah_rtr_compact,period_ns,1.1765
aldhibah_rtr_compact,power_mw,66.3265
aldhibah_rtr_compact,setup_slack_ns,0.200516
aldhibah_rtr_compact,synth_cells,63529
aldhibah_rtr_compact,timed_endpoints,58994
aldhibah_rtr_compact,wire_length_um,473627
aldhibah_rtr_deep,bench_cycles,7358
aldhibah_rtr_deep,bench_idle_latency_cycles,6
aldhibah_rtr_deep,bench_long_link_throughput_gbps,544
aldhibah_rtr_deep,bench_throughput_gbps,544
aldhibah_rtr_deep,cell_area_um2,18998.8
aldhibah_rtr_deep,core_area_um2,38383.7
aldhibah_rtr_deep,die_area_um2,39470.9
aldhibah_rtr_deep,excepted_endpoints,5728
aldhibah_rtr_deep,exceptions,14
aldhibah_rtr_deep,hold_slack_ns,0.00963
aldhibah_rtr_deep,max_delays_ns,1.1765
aldhibah_rtr_deep,period_ns,1.1765
aldhibah_rtr_deep,power_mw,80.0848
aldhibah_rtr_deep,setup_slack_ns,0.165182
aldhibah_rtr_deep,synth_cells,106644
aldhibah_rtr_deep,timed_endpoints,103224
aldhibah_rtr_deep,wire_length_um,808272
