# Weight writes from the ingress

# weight_* leaves an ingress register by the south end of the spine. On the routed top it reaches
# the upper right partition last, 465 ps after the mean clock arrival at its registers, so 480 ps
# lie outside.
set weight_delay [dict get {func 480 shift 5000} $mode]
set weight_ports [get_ports {weight_write weight_bank[*] weight_addr[*] weight_data[*]}]

set_input_delay {*}$outside -max $weight_delay $weight_ports
set_input_delay {*}$outside -min 0 $weight_ports
