# the compact derivative's configuration without its supply feed points; signoff/aldhibah_rtr_compact.toml
# (bumps at A0's registration) and signoff/compact/registration_*.toml (the other three) include it
include = "signoff/aldhibah_rtr_compact.limits.toml"
design = "designs/aldhibah_rtr_compact.json"
patience = 2

[vars]
flow = "build/compact/flow/results/asap7/aldhibah_rtr/base"

[files]
synth = "$flow/1_2_yosys.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact/shift.sdc"]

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
names = ["csr_rdata[8]", "csr_rdata[9]", "csr_rdata[10]", "csr_rdata[11]", "csr_rdata[12]", "csr_rdata[14]"]
reason = "every register reads at most 8 bits, and INFO's upper byte 0xA0 drives only bits 13 and 15"

[[allow]]
what = "unread_input"
names = ["csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]"]
reason = "the widest writable field is a 7-bit credit limit, and a write to a counter clears it whatever the data"
