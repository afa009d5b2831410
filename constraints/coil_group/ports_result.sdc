# Rounded results to the egress

# result_* leaves the rounding stage's register here and is taken in the centre band. On the routed
# top result_valid feeds the merge's control logic and must leave 471 ps before the mean clock
# arrival at this partition's registers, the data bits go straight to the assembly registers and
# must leave 378 ps before it, so 480 ps and 390 ps lie outside.
set result_valid_delay [dict get {func 480 shift 5000} $mode]
set result_data_delay [dict get {func 390 shift 5000} $mode]

set_output_delay {*}$outside -max $result_valid_delay [get_ports result_valid]
set_output_delay {*}$outside -max $result_data_delay [get_ports {result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data[*]}]
