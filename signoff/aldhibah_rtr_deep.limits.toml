# Aldhibah-RTR deep-buffer derivative: 128 cells of buffer at each input and a settable receiver space
# on each output, laid out anew at the requirements' targets with the hold and transition margins
# that revision B0's correlation set
kind = "block"
kit = "asap7"
# planning estimate about 100,000 synthesized cells at 6 groups (free list and next-pointer array at
# 128 entries); the bar is twice that
cells = 200000

[limits]
ir_drop_pct = 3.0

[timing]
# data and clock transitions alike
max_slew_ns = 0.100
# crossings and raw resets: one core period
max_delay_ns = 1.1765

# clocks by mode; the first entry that matches binds
# test-chip correlation doubled the hold uncertainty, and it is kept on every clock and mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_csr"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# cell and credit ports toward the neighbouring tiles
[[timing.port]]
name = ["cell_in_*", "credit_in_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["cell_out_*", "credit_out_*"]
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# register port
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clocks, resets and scan in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# the requirements count 2.5 mW for each SRAM
macro_mw = { fakeregfile_128x64 = 2.5 }

# sustained workload: ten cells a cycle of 64 bits at 850 MHz
[[goal]]
figure = "bench_throughput_gbps"
min = 544.0

# input pin to output pin without contention
[[goal]]
figure = "bench_idle_latency_cycles"
max = 8

# one group per output at full rate over a link whose credit round trip is 20 cycles, every limit at 21
# and every receiver space at 128
[[goal]]
figure = "bench_long_link_throughput_gbps"
min = 544.0
