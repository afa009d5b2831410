# Window broadcast

# The top's second window stage aligns, reverses and negates the words in the centre band and drives
# them over about 180 um of broadcast wire straight into this partition's window register. On the
# routed top the latest window_data pin arrives 487 ps after the mean clock arrival at this
# partition's registers, so 500 ps lie outside, with room for the next top run. window_load comes
# from a single register beside the band and arrives by 379 ps, so it gets 390 ps. It also drives
# the enable of the window register's clock gates, whose clock arrives ahead of the registers.
set window_data_delay [dict get {func 500 shift 5000} $mode]
set window_load_delay [dict get {func 390 shift 5000} $mode]

set_input_delay {*}$outside -max $window_data_delay [get_ports {window_data[*]}]
set_input_delay {*}$outside -max $window_load_delay [get_ports window_load]
set_input_delay {*}$outside -min 0 [get_ports {window_load window_data[*]}]
