include = "signoff/aldhibah_rtr_b2.limits.toml"
design = "designs/aldhibah_rtr_b2.json"
patience = 2

[vars]
b1 = "build/b1/eco/results/asap7/aldhibah_rtr/b1"
b2 = "build/b2/eco/results/asap7/aldhibah_rtr/b2"

[files]
synth = "build/b2/synth/aldhibah_rtr.v"
def = "$b2/6_final.def"
gds = "$b2/6_final.gds"

# a change in metal alone: B1's cells, fill included, stay as they were, and only wires and vias change
[frozen]
start = "$b1/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cross_request", "u_csr.cross_ack"]
reason = "request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage"]
reason = "raw core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_csr_reset.stage"]
reason = "raw register-port reset into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_address", "u_csr.held_data", "u_csr.held_write"]
reason = "held by the clk_csr side from the request until the acknowledge, and used by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_low", "u_csr.read_info"]
reason = "read data held by the core while its acknowledge is high, and registered on clk_csr only after the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["csr_rdata[8]", "csr_rdata[10]", "csr_rdata[11]", "csr_rdata[14]"]
reason = "every register reads at most 8 bits, and INFO's upper byte 0xB2 drives only bits 9, 12, 13 and 15"

[[allow]]
what = "unread_input"
names = ["csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]"]
reason = "the widest writable field is a 7-bit credit limit, and a write to a counter clears it whatever the data"

# supply at the bumps of the level above, as B0 and B1
[power]
sources.VDD = [
    ["M9", 32.05, 26.35], ["M9", 26.65, 26.35], ["M9", 21.25, 26.35],
    ["M9", 32.05, 76.35], ["M9", 26.65, 76.35], ["M9", 21.25, 76.35],
    ["M9", 32.05, 126.35], ["M9", 26.65, 126.35], ["M9", 21.25, 126.35],
    ["M9", 80.65, 26.35], ["M9", 75.25, 26.35], ["M9", 69.85, 26.35],
    ["M9", 80.65, 76.35], ["M9", 75.25, 76.35], ["M9", 69.85, 76.35],
    ["M9", 80.65, 126.35], ["M9", 75.25, 126.35], ["M9", 69.85, 126.35],
    ["M9", 129.25, 26.35], ["M9", 123.85, 26.35], ["M9", 118.45, 26.35],
    ["M9", 129.25, 76.35], ["M9", 123.85, 76.35], ["M9", 118.45, 76.35],
    ["M9", 129.25, 126.35], ["M9", 123.85, 126.35], ["M9", 118.45, 126.35],
    ["M9", 183.25, 26.35], ["M9", 177.85, 26.35], ["M9", 172.45, 26.35],
    ["M9", 183.25, 76.35], ["M9", 177.85, 76.35], ["M9", 172.45, 76.35],
    ["M9", 183.25, 126.35], ["M9", 177.85, 126.35], ["M9", 172.45, 126.35],
]
sources.VSS = [
    ["M9", 7.75, 1.35], ["M9", 2.35, 1.35], ["M9", 7.75, 51.35],
    ["M9", 2.35, 51.35], ["M9", 7.75, 101.35], ["M9", 2.35, 101.35],
    ["M9", 56.35, 1.35], ["M9", 50.95, 1.35], ["M9", 45.55, 1.35],
    ["M9", 56.35, 51.35], ["M9", 50.95, 51.35], ["M9", 45.55, 51.35],
    ["M9", 56.35, 101.35], ["M9", 50.95, 101.35], ["M9", 45.55, 101.35],
    ["M9", 104.95, 1.35], ["M9", 99.55, 1.35], ["M9", 94.15, 1.35],
    ["M9", 104.95, 51.35], ["M9", 99.55, 51.35], ["M9", 94.15, 51.35],
    ["M9", 104.95, 101.35], ["M9", 99.55, 101.35], ["M9", 94.15, 101.35],
    ["M9", 158.95, 1.35], ["M9", 153.55, 1.35], ["M9", 148.15, 1.35],
    ["M9", 158.95, 51.35], ["M9", 153.55, 51.35], ["M9", 148.15, 51.35],
    ["M9", 158.95, 101.35], ["M9", 153.55, 101.35], ["M9", 148.15, 101.35],
]
