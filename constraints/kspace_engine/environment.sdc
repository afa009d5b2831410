# Drivers and loads at the engine's pins

# A neighbour's buffer drives each input, and each output loads a neighbour's gate and a short wire.
set port_driver BUFx4_ASAP7_75t_L
set port_load 4.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]
