# Reset from the top's reset synchronizer

# rst_n leaves the top's synchronizer register already synchronous to clk and fans out to the four
# partitions. Estimated from the plan's wire lengths before the top is placed, as step_*.
set reset_delay [dict get {func 300 shift 5000} $mode]

set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
