# Asynchronous resets

# rst_n and ring_rst_n change at any time and enter only their two-flop reset synchronizers, so
# their paths are bounded to one clk period, counted without the trees, and have no hold check.
set reset_delay [dict get {func 709 shift 10000} $mode]

# bound the paths from both reset pins to their synchronizers
set_max_delay $reset_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# take the hold check off the reset pins, which no clock edge relates
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
