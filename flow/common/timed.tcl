# Timing-driven global placement

source flow/common/open.tcl

# buffer every port, so that the partition's pins see one known cell
buffer_ports

# place again from the first placement, now with the chains and the clock's timing
global_placement -timing_driven -skip_initial_place -density $place_density

# mend slew, load and fanout, then setup on the placed wires
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup

source flow/common/save.tcl
