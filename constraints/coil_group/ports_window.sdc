# Window broadcast

# The top's second window stage aligns, reverses and negates the words in the centre band and drives
# them over about 155 um of broadcast wire straight into this partition's window register. Estimated
# from the plan's wire lengths before the top is placed: 95 ps clock-to-output, 150 ps of alignment
# and negation, 235 ps of repeated wire and its derate, so 480 ps of the cycle lie outside.
set window_delay [dict get {func 480 shift 5000} $mode]
set window_ports [get_ports {window_load window_data[*]}]

set_input_delay {*}$outside -max $window_delay $window_ports
set_input_delay {*}$outside -min 0 $window_ports
