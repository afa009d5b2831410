# Partition constraints for the top's timing views

# The views hold the partition's own delays alone. The top adds its drivers, loads, uncertainty
# and on-chip variation to the view's arcs as to any cell's, so none of these is set here, and the
# scan enable stays free so that both modes get their arcs.
set mode func
set clock_period 709

create_clock -name clk -period $clock_period [get_ports clk]

# The weight memories have a typical view only: the top's 5% on the partition's arcs and these
# 5% give the 10% that their arcs carry in the partition's own timing.
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_check 1.05 [get_lib_cells */fakeram7_256x32]
