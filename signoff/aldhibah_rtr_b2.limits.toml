# Aldhibah-RTR revision B2: a change in metal alone on revision B1's routed database (OPEN's receiver-full bit and INFO's
# revision byte, from B1's spare cells); the specification's limits are B1's, which are B0's
kind = "block"
kit = "asap7"
# planned size about 50,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 100000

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
macro_mw = { fakeregfile_64x64 = 2.5 }

# sustained workload: ten cells a cycle of 64 bits at 850 MHz
[[goal]]
figure = "bench_throughput_gbps"
min = 544.0

# input pin to output pin without contention
[[goal]]
figure = "bench_idle_latency_cycles"
max = 8

# outline at 46% starting utilization: 3:2 core of 189.54 x 126.36 um from the synthesized
# cell and SRAM area, with five rows of pin margin (24,810 um2 at RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 24600.0
max = 25000.0
