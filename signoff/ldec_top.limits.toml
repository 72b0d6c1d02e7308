# Sangeang-LDEC top: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

# AXI4-Lite clock, divided by two from the core clock
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.5974
uncertainty_ns = [0.008, 0.078]

# core clock, 770 MHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.2987
uncertainty_ns = [0.008, 0.039]

# scan shift at 100 MHz on clk, 50 MHz where the divider keeps running
[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port delays outside the block, as a share of the delay's clock period
[[timing.port]]
name = ["s_hyp_*", "m_lat_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "s_mv_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["s_bits_*", "s_axil_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "s_ref_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

# the top's share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 1.5

[power]
corner = "SS"

# sustained 4K workload: decoded symbols against one per lane per cycle
[[goal]]
figure = "bench_sustained_rate_pct"
min = 85

# Outline: two rows of four slices at their 52% outline, channels of at
# most 12 um, and the spine between the rows.
[[goal]]
figure = "die_area_um2"
max = 350000
