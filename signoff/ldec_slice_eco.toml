include = "signoff/ldec_slice.limits.toml"
design = "designs/ldec_slice.json"

# The build folder, which a trial on a copy of the databases may move
# (signoff run ... -D build=FOLDER).
[vars]
build = "build"

# The revision's layout. Its netlist is proved equal to the frozen one.
[files]
synth = "$build/ldec_slice/final/ldec_slice.v"
def = "$build/eco/ldec_slice/final/ldec_slice.def"
gds = "$build/eco/ldec_slice/final/ldec_slice.gds"

# The ECO may size cells, swap their Vt and add or move buffers, and
# nothing else: netlist function, ports, pins, outline and clock tree stay
# as the frozen routed database has them.
[frozen]
start = "$build/ldec_slice/final/ldec_slice.def"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]

# The workload runs clk at the revision's period, as power is judged at it.
[power]
workload = "test=workload +period_ns=1.25"

[[mode]]
name = "func"
sdc = ["constraints/ldec_slice.func_800.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_slice.shift.sdc"]

# 800 MHz; the setup uncertainty stays at the 770 MHz revision's 39 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.039]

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

# The motion vector word's slice field is used by the top's route, and
# bits 15 and 36 to 63 are reserved and ignored (interface specification,
# "Motion vectors"), so the slice reads none of them.
[[allow]]
what = "unread_input"
names = ["mv_data[12]", "mv_data[13]", "mv_data[14]", "mv_data[15]", "mv_data[36]", "mv_data[37]", "mv_data[38]", "mv_data[39]", "mv_data[40]", "mv_data[41]", "mv_data[42]", "mv_data[43]", "mv_data[44]", "mv_data[45]", "mv_data[46]", "mv_data[47]", "mv_data[48]", "mv_data[49]", "mv_data[50]", "mv_data[51]", "mv_data[52]", "mv_data[53]", "mv_data[54]", "mv_data[55]", "mv_data[56]", "mv_data[57]", "mv_data[58]", "mv_data[59]", "mv_data[60]", "mv_data[61]", "mv_data[62]", "mv_data[63]"]
reason = "the motion vector word's slice field (used by the top) and its reserved bits, which the specification ignores"

# ECO limits over all rounds, as shares of the frozen database's 44,508
# instances (standard cells and macros, without fill and tap cells, as
# scripts/eco_disturbance.py counts them): at most 5% resized or swapped
# to another Vt, and at most 2% added or moved.
[[goal]]
figure = "eco_resized_pct"
value = "100 * cells_resized / 44508"
max = 5

[[goal]]
figure = "eco_added_moved_pct"
value = "100 * (cells_added + cells_moved) / 44508"
max = 2
