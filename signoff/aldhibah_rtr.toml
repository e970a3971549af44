include = "signoff/aldhibah_rtr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/aldhibah_rtr/base/1_2_yosys.v"
def = "build/flow/results/asap7/aldhibah_rtr/base/6_final.def"
gds = "build/flow/results/asap7/aldhibah_rtr/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
