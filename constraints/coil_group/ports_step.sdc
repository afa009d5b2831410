# Slot control from the sequencer

# step_* leaves a sequencer register in the centre band and is broadcast to all four partitions,
# up to about 170 um of wire to this partition's pins. Estimated from the plan's wire lengths
# before the top is placed: 95 ps clock-to-output and 205 ps of repeated wire and its derate.
set step_delay [dict get {func 300 shift 5000} $mode]
set step_ports [get_ports {step_valid step_first step_last step_bank[*] step_addr[*]}]

set_input_delay {*}$outside -max $step_delay $step_ports
set_input_delay {*}$outside -min 0 $step_ports
