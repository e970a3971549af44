# the OPEN read decode alone, on a virtual core clock: the flags arrive from registers beside the allocator
# and the value ends at the read-data register's input, so each side gets half of the period
create_clock -name clk_core -period 1176.5
set_input_delay 300 -clock clk_core [all_inputs]
set_output_delay 300 -clock clk_core [all_outputs]
