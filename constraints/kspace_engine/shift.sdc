# Top level constraints, scan shift mode

set mode shift
set clock_period 10000
set ring_period 10000

source constraints/kspace_engine/clocks.sdc
source constraints/kspace_engine/derates.sdc
source constraints/kspace_engine/environment.sdc

# Hold scan shift on, so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

source constraints/kspace_engine/crossings.sdc
source constraints/kspace_engine/resets.sdc
source constraints/kspace_engine/ports_ingress.sdc
source constraints/kspace_engine/ports_egress.sdc
source constraints/kspace_engine/ports_ring.sdc
source constraints/kspace_engine/ports_scan.sdc
