# Aldhibah-RTR at the 1 GHz speed grade: the same RTL, outline, pins, SRAMs and power grid as A0, laid out
# again for a 1.0 ns core clock, with the hold and transition margins that revision B0's correlation set
kind = "block"
kit = "asap7"
# planned size 63,529 synthesized cells at 6 groups; the bar stays at that of A0 and B0
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# data and clock transitions alike
max_slew_ns = 0.100
# crossings and raw resets: one core period
max_delay_ns = 1.0

# clocks by mode; the first entry that matches binds
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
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

# cell and credit ports toward the neighbouring tiles: the row buses' flight time does not scale with the clock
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

# the 2.5 mW that each SRAM adds at 850 MHz, in proportion to the clock
[power]
corner = "SS"
macro_mw = { fakeregfile_64x64 = 2.95 }

# sustained workload: the bench prints ten cells a cycle of 64 bits as Gb/s at 850 MHz (544.0);
# the same ten cells a cycle at 1 GHz carry 640 Gb/s
[[goal]]
figure = "throughput_gbps"
value = "bench_throughput_gbps * 1000.0 / 850.0"
min = 640.0

# input pin to output pin without contention
[[goal]]
figure = "bench_idle_latency_cycles"
max = 8

# the outline of A0: 3:2 core of 189.54 x 126.36 um
[[goal]]
figure = "die_area_um2"
min = 24600.0
max = 25000.0
