# the deep-buffer derivative's configuration without its supply feed points; signoff/aldhibah_rtr_deep.toml
# and signoff/deep/registration_*.toml include it
include = "signoff/aldhibah_rtr_deep.limits.toml"
design = "designs/aldhibah_rtr_deep.json"
patience = 2

[vars]
flow = "build/deep/flow/results/asap7/aldhibah_rtr/base"

[files]
synth = "build/deep/synth/aldhibah_rtr.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/deep/tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/deep/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deep/shift.sdc"]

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
names = ["csr_rdata[8]", "csr_rdata[9]", "csr_rdata[10]", "csr_rdata[11]", "csr_rdata[13]"]
reason = "every register reads at most 8 bits, and INFO's upper byte 0xD0 drives only bits 12, 14 and 15"
