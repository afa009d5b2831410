# Partition constraints, scan shift mode

set mode shift
set clock_period 10000

source constraints/coil_group/clocks.sdc
source constraints/coil_group/derates.sdc
source constraints/coil_group/environment.sdc

# Hold scan shift on, so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/coil_group/ports_window.sdc
source constraints/coil_group/ports_step.sdc
source constraints/coil_group/ports_weight.sdc
source constraints/coil_group/ports_reset.sdc
source constraints/coil_group/ports_result.sdc
source constraints/coil_group/ports_scan.sdc
