# Slot control from the sequencer

# step_* leaves a sequencer register in the centre band and is broadcast to all four partitions.
# The 500 ps outside were set on an earlier routed top, where the last partition pin was reached
# 488 ps after the mean clock arrival at this partition's registers. In flat timing of run 17 the
# latest pin, on u_group2, is reached about 385 ps after the capturing register's clock.
set step_delay [dict get {func 500 shift 5000} $mode]
set step_ports [get_ports {step_valid step_first step_last step_bank[*] step_addr[*]}]

set_input_delay {*}$outside -max $step_delay $step_ports
set_input_delay {*}$outside -min 0 $step_ports
