# coil_group partition: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 67,000 cells
cells = 134000

# 2.0% inside the partition and 1.0% in the top share the 3% budget
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 2.0

# main clock, 1.41 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline at 66% utilization, 121.8 x 82.6 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 10100
