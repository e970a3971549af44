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
