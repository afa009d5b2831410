# Drivers and loads at the partition's pins

# A partition pin is driven by a top-level buffer and loads about 60 um of spine wire and a gate.
set port_driver BUFx4_ASAP7_75t_L
set port_load 10.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]
