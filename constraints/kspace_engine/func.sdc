# Top level constraints, functional mode

set mode func
set clock_period 709
set ring_period 8000

source constraints/kspace_engine/clocks.sdc
source constraints/kspace_engine/derates.sdc
source constraints/kspace_engine/environment.sdc

# Hold scan shift off: scan_en is the shift enable of every scan flop and the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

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
