# Scan chains

# Chains enter from the top's scan ports and leave to them through the spine, like step_* and result_*.
set scan_in_delay [dict get {func 300 shift 5000} $mode]
set scan_out_delay [dict get {func 350 shift 5000} $mode]

set_input_delay {*}$outside -max $scan_in_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
