# Engine constraints for its timing views

# The views hold the engine's own delays alone, as the partition's views do.
# The chip adds its drivers, loads, uncertainty and on-chip variation to the
# arcs, so none of these is set here, and the scan enable stays free so that
# both modes get their arcs.
set mode func
set clock_period 709
set ring_period 8000

create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk

# The coil memories have a typical view only: the chip's 5% on the engine's
# arcs and these 5% give the 10% that their arcs carry in the engine's own
# timing.
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.05 [get_lib_cells */fakeram_256x128]
