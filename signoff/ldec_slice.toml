include = "signoff/ldec_slice.limits.toml"
design = "designs/ldec_slice.json"

[files]
synth = "build/ldec_slice/synth/ldec_slice.v"
def = "build/ldec_slice/final/ldec_slice.def"
gds = "build/ldec_slice/final/ldec_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldec_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Every slice port faces a register in the top's spine, so the period is
# split evenly between the spine and the slice.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
