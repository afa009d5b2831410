# kspace_engine_compact top level, compact outline: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 30,000 cells of the top's own logic
cells = 60000

# 1.0% in the top and 2.0% inside each partition share the 3% budget
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

# main clock, 1.41 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# ingress from the DMA neighbour
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]

# egress to the FFT neighbour
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.285]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# one group of LANES columns, all 16 coils, every 1,280 cycles
[[goal]]
figure = "bench_group_cycles"
max = 1280

# die of four partitions about the spine, without the empty strips of the
# 439.3 x 216.0 um outline: the die's height comes down toward the 174.7 um
# stack of two partitions and their channel
[[goal]]
figure = "die_area_um2"
max = 85000
