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
