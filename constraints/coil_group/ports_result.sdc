# Rounded results to the egress

# result_* leaves the rounding stage's register here and is taken by a merge register in the centre
# band. Estimated from the plan's wire lengths before the top is placed: about 170 um of repeated
# wire, 60 ps of merge logic, the setup time and the derate, 350 ps in all.
set result_delay [dict get {func 350 shift 5000} $mode]
set result_ports [get_ports {result_valid result_data[*]}]

set_output_delay {*}$outside -max $result_delay $result_ports
set_output_delay {*}$outside -min 0 $result_ports
