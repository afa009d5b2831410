# Ingress from the DMA neighbour

set ingress_delay [dict get {func 355 shift 5000} $mode]
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser*}]

set_input_delay {*}$outside -max $ingress_delay $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs

# s_axis_tready leaves a register at its pin, and the DMA neighbour takes it in the same budget
set_output_delay {*}$outside -max $ingress_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
