# Partition settings

set design coil_group
set memories {fakeram7_256x32}

# Outline of release 1.0, in um: the die and the margin round the core, which is 119.988 x
# 80.460 um (298 rows of 2222 sites). The floorplan takes it as it stands.
set die_width 122.148
set die_height 82.620
set core_margin 1.08

# Sizing from the netlist, by which the outline was made. The floorplan still derives the core
# from it, reports it beside the fixed one and stops when the netlist needs more than the fixed
# core. Utilization counts cells, taps and memories over the core, 66% on the final layout and
# 64% after detailed placement by the trial below.
set utilization 0.66
set placed_utilization 0.64
set utilization_tolerance 0.02
set aspect 1.5
# Cell area on the final layout over that of synthesis, taps included. At six lanes 3737 um2 of
# synthesized cells grew to 4619 um2 on the routed layout with scan flops, spares, taps, port
# buffers, the clock tree and its split gates, and repair at every stage.
set growth 1.23

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M4
set supply_pin_layer M6

# memories and taps
set macro_halo 2.0
set macro_channel 4.0
set tap_distance 25

# scan
set scan_chains 12

# spare clusters
set spare_pitch 25.0
set spare_share 0.025

# In each cluster one spare flop takes a free-running leaf alone, where such
# a leaf has a sink within this reach. The rounding change uses no flop, so
# none is reserved.
set spare_free_reach 30.0
set spare_reserved {}

# Slew and load repair keeps 10% under the limits: sign-off's extraction read
# a long scan enable net's slew at 0.347 ns where the flow read under 0.32.
set limit_margin 10

# placement
set place_density 0.70

# clock tree: LVT buffers, wires priced on M5, skew and slew bounded (the slew at SS, so that
# the typical corner stays under sign-off's 60 ps at clock pins)
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_limit 25
set clock_slew_limit 50
set gate_sinks 64
set gate_cell ICGx4_ASAP7_75t_L

# Repair margins, in ps, before and after detailed routing. Each routed margin is the most by
# which the final stage read one of the 50 worst endpoints better than sign-off, on the four
# layouts measured, plus 1 ps and rounded up (make timing-scatter). That was 5.04 ps for setup,
# on a step port's long net, which the flow's extraction reads lighter than sign-off's, and
# 1.20 ps for hold. The margins before routing stay as the trial runs set them, since routing and
# the routed hold repair move the same endpoints by up to 30 ps.
set setup_margin 10
set hold_margin 8
set routed_setup_margin 6.1
set routed_hold_margin 2.2

# global routing: share of each signal layer's tracks held back for detailed routing, and the
# worst setup slack, in ps, with which detailed routing may start (2% of the period)
set routing_adjustment 0.25
set route_slack_limit 14

# fill, in each threshold flavour of the rows
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
