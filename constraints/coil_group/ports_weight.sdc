# Weight writes from the ingress

# weight_* leaves an ingress register by the south end of the spine and reaches this partition's
# pins at mid-height. Estimated from the plan's wire lengths before the top is placed: 95 ps
# clock-to-output and 205 ps of repeated wire and its derate.
set weight_delay [dict get {func 300 shift 5000} $mode]
set weight_ports [get_ports {weight_write weight_bank[*] weight_addr[*] weight_data[*]}]

set_input_delay {*}$outside -max $weight_delay $weight_ports
set_input_delay {*}$outside -min 0 $weight_ports
