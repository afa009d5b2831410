# Scan chains

# Chains enter from the top's scan ports and leave to them straight across the die. On the routed
# top scan_in arrives at most 433 ps after the mean clock arrival at the partition's registers,
# and scan_out must leave 474 ps before the next one, so 450 ps and 490 ps lie outside.
set scan_in_delay [dict get {func 450 shift 5000} $mode]
set scan_out_delay [dict get {func 490 shift 5000} $mode]

set_input_delay {*}$outside -max $scan_in_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
