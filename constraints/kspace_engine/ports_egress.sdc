# Egress to the FFT neighbour

set egress_delay [dict get {func 285 shift 5000} $mode]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser*}]

set_output_delay {*}$outside -max $egress_delay $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# m_axis_tready comes from the FFT neighbour in the same budget and drives the skid buffer's enables
set_input_delay {*}$outside -max $egress_delay [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
