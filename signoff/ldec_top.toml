include = "signoff/ldec_top.limits.toml"
design = "designs/ldec_top.json"
patience = 4

[files]
synth = "build/ldec_top/synth/ldec_top.v"
def = "build/ldec_top/final/ldec_top.def"
gds = "build/ldec_top/final/ldec_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_top.shift.sdc"]

[[macro]]
name = "ldec_slice"
lef = "build/ldec_slice/views/ldec_slice.lef"
gds = "build/ldec_slice/final/ldec_slice.gds"
lib = { slow = "build/ldec_slice/views/ldec_slice_SS.lib", typical = "build/ldec_slice/views/ldec_slice_TT.lib", fast = "build/ldec_slice/views/ldec_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized with asynchronous assertion and synchronous release into the domains that it clears"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after the first global placement"

# Scan ports have no functional budget in the specification. In functional
# mode they are held or unread, and the chains' outputs leave the slices
# unregistered, so they get 10% outside; scan shift at 100 MHz keeps the
# functional budgets of the other ports.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "s_bits_*", "s_axil_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["s_hyp_*", "m_lat_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "s_mv_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_ref_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
