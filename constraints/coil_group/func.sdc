# Partition constraints, functional mode

set mode func
set clock_period 709

source constraints/coil_group/clocks.sdc
source constraints/coil_group/derates.sdc
source constraints/coil_group/environment.sdc

# Hold scan shift off: scan_en is the shift enable of every scan flop and the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/coil_group/ports_window.sdc
source constraints/coil_group/ports_step.sdc
source constraints/coil_group/ports_weight.sdc
source constraints/coil_group/ports_reset.sdc
source constraints/coil_group/ports_result.sdc
source constraints/coil_group/ports_scan.sdc
