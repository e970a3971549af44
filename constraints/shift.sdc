# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# the clocks are ideal until the tree is built; this file is sourced again after it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its arcs take twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# shift mode
# scan_en is held high while the chains shift; capture at speed is timed with the functional constraints
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_max_transition 150 [current_design]
set_max_transition 100 -clock_path [all_clocks]
set_max_transition 150 -data_path [all_clocks]

# port budgets from the mean clock arrival at the registers, 30% of the period
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set csr_clock [at_mean_arrival clk_csr]

# cell and credit ports
set_input_delay {*}$core_clock -max 3000 [get_ports {cell_in_* credit_in_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {cell_in_* credit_in_*}]
set_output_delay {*}$core_clock -max 3000 [get_ports {cell_out_* credit_out_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {cell_out_* credit_out_*}]

# register port
set_input_delay {*}$csr_clock -max 3000 [get_ports {csr_req csr_we csr_addr csr_wdata}]
set_input_delay {*}$csr_clock -min 0 [get_ports {csr_req csr_we csr_addr csr_wdata}]
set_output_delay {*}$csr_clock -max 3000 [get_ports {csr_rdata csr_ack}]
set_output_delay {*}$csr_clock -min 0 [get_ports {csr_rdata csr_ack}]

# scan ports; chains 0 to 6 run on clk_core and chain 7 on clk_csr
set_input_delay {*}$core_clock -max 3000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$csr_clock -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$csr_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$csr_clock -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$csr_clock -min 0 [get_ports {scan_out[7]}]

# raw resets
# rst_core_n and rst_csr_n are asynchronous and reach only the reset synchronizers; they take no input delay, which
# would count into this bound, and are held to one core period instead
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_csr_n}]
# their release is synchronized, so no hold check applies at the synchronizers
set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]

# crossings between clk_core and clk_csr
# the chains stay within one clock, and the functional crossings keep their bound of one core period
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
# the chains stay within one clock, and the functional crossings keep their bound of one core period
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
# the two clock trees are built apart, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
# the two clock trees are built apart, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
