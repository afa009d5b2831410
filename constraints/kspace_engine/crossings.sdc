# Crossings between clk and ring_clk

# The two clocks are asynchronous. Every path between them ends at a two-flop synchronizer or at
# data that a four-phase handshake holds still until the request has crossed, so each path is
# bounded to one period of the faster clock, counted without the trees, and has no hold check.
set crossing_delay [dict get {func 709 shift 10000} $mode]

# bound the paths from clk to ring_clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# take the hold check off the paths from clk to ring_clk, which no common edge relates
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# bound the paths from ring_clk to clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# take the hold check off the paths from ring_clk to clk, which no common edge relates
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
