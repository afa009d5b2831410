# Slot control from the sequencer

# step_* leaves a sequencer register in the centre band and is broadcast to all four partitions.
# On the routed top it reaches the pins of the lower left partition last, 488 ps after the mean
# clock arrival at this partition's registers, so 500 ps lie outside.
set step_delay [dict get {func 500 shift 5000} $mode]
set step_ports [get_ports {step_valid step_first step_last step_bank[*] step_addr[*]}]

set_input_delay {*}$outside -max $step_delay $step_ports
set_input_delay {*}$outside -min 0 $step_ports
