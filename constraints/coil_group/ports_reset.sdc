# Reset from the top's reset synchronizer

# rst_n leaves the top's reset register already synchronous to clk and fans out to the four
# partitions. On the routed top it arrives at most 428 ps after the mean clock arrival at the
# partition's registers, so 440 ps lie outside.
set reset_delay [dict get {func 440 shift 5000} $mode]

set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
