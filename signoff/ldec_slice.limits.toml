# Sangeang-LDEC slice: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 26,000 cells of one slice
cells = 52000

# core clock, 770 MHz; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.2987
uncertainty_ns = [0.008, 0.039]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M6"

# the slice's share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 1.0

# SRAM power for IR analysis, at the slow corner where the targets hold
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.5, fakeram7_64x256 = 1.8, fakeram7_128x64 = 1.0 }

# Outline at the specification's 52% slice utilization, within about a
# point: the frozen netlist places 17,016 um2 of cells, taps and macros,
# which needs a core of 32,720 um2 (about 180.9 um square) and a die of
# about 34,300 um2 with its 2.16 um margin.
[[goal]]
figure = "die_area_um2"
min = 33600
max = 35000
