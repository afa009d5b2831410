# Top level settings

set design kspace_engine
set memories {fakeram_256x128}
set blocks {coil_group}

# Die of release 1.0, in um, which the floorplan takes as it stands. It was
# derived from the partition's outline and the spine's content below, and the
# floorplan still derives it and stops when that no longer fits.
set die_width 439.290
set die_height 216.000

# Spine and channels, in um. The channels between the partitions and between a
# partition and the spine are at most 10 by the specification. The channels
# between facing coil memories are what the eight memory columns leave of the
# spine's planned 185 um, (185 - 8 x 16.72) / 4. The memories' pins need less:
# half of their nets end on buffers in the channel and most of the rest leave
# over the memories on M6. A 10 um trial routed and met timing but missed the
# top's share of IR drop at the channel rows' clock buffers (run 16).
# The centre band between the memory rows holds the reflection unit,
# sequencer, broadcast registers and merge, and the edge strips the port
# registers. The band carries the write data, the read data of all sixteen
# memories and the window broadcast across the spine: at 25 um it overflowed
# global routing by 400 to 900 gcell edges, and at 37 um, which makes the die
# 216 um high as planned, by about 200.
set partition_row_channel 9.5
set partition_spine_channel 5.0
set memory_pair_channel 12.8
set centre_band 37.0
set spine_edge_strip 5.4

# Bounds of the channel check, one for each class of gap. A plain channel
# carries wires only and is held to the specification's 10 um. Its own wires
# need far less: at most 207 cross the busiest cut of a partition to spine
# channel, about 4.1 um of the tracks that global routing may use. A pin
# channel between two facing memories without rows may be as wide as the
# usable tracks along it need to carry one net of each of its 2 x 267 pins,
# about 10.1 to 10.3 um of M3, M5 and M7 after the supply straps, or 10 um
# where that is less. A gap whose rows hold logic is a placement region,
# bounded by the spine's cells: its memories and cells (26,974 um2 released)
# fill a spine 189.2 um wide at 66%, the floor of the utilization below. The
# memory pairs of a row share the width that the memories leave of that,
# (189.2 - 8 x 16.72) / 4 = 13.9 um each, and the centre band and edge strips
# may grow by the 5.0 um of height left at 66%. The pair channels of the
# release hold rows, so they are placement regions that must also carry
# their pins' nets: 12.8 um against 13.9 um and at least 10.3 um.
set channel_limit 10.0

# Utilization of the core, which the rows give and which is the spine at
# the top: cells, taps and coil memories. The memories alone fill 56.2% of
# the 185 x 216 um spine, the placed layout 66.6%, and the clock tree, hold
# buffers and repair bring the final layout to 67.9%.
set placed_utilization 0.67
set utilization 0.68
set utilization_tolerance 0.02

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
set supply_pin_layer M7

# memories and taps
set macro_halo 2.0
set tap_distance 25

# scan: chains by clock, numbered in this order
set scan_clocks {clk 7 ring_clk 1}

# Spare clusters: at least 2% of the cell area of the final layout. The cell
# area grew from 2,486 um2 when the spares are made to 3,865 um2 placed, and
# the clock tree and hold repair add more, so the share counts against 1.8
# times the area at hand.
set spare_pitch 30.0
set spare_share 0.02
set spare_growth 1.8

# Clusters within this distance of a ring register move one spare flop of
# each set to ring_clk, when the chains are stitched. One pitch keeps those
# flops among the ring node's leaves; half a pitch reached one cluster alone.
set ring_spare_reach 30.0

# Spare flops that take free-running leaves alone: in each cluster one flop
# of each clock where a free-running leaf has a sink within this reach, and
# the flops that the late change plans to use, nearest to the registers that
# it joins (purpose, clock, register, flops). The STATUS bit 4 change takes
# one clk flop at the ingress pin registers, one clk flop beside the STATUS
# register's clk side and two ring_clk flops beside the ring node.
set spare_free_reach 30.0
set spare_reserved {
  {host_gap clk u_ingress.u_skid.s_axis_tready* 1}
  {lanes_starved clk u_ring.u_status.acknowledge* 1}
  {status_sync ring_clk u_ring.request* 2}
}

# Slew and load repair keeps 15% under the limits. Sign-off's extraction
# read a scan enable branch in the ingress at 0.329 ns, where the flow's
# repair had kept it under 0.288 ns (10% under the 0.32 ns limit).
set limit_margin 15

# placement
set place_density 0.60

# Clock tree: LVT buffers, wires priced on M5, skew and slew bounded (the
# slew at SS, so that the typical corner stays under 60 ps at clock pins).
# The coil memories hang on the register tree; the partitions stay on it as
# sinks whose insertion delay their timing views give.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_limit 25
set clock_slew_limit 50

# Clock each partition three buffers, about 50 ps at SS, later than the
# tree does. The window broadcast from the centre band into the partitions
# is the longest path of the top, and the paths out of the partitions keep
# over 50 ps with the delay.
set partition_clock_buffers 3
set partition_clock_buffer BUFx6f_ASAP7_75t_L

# Repair margins, in ps, before and after detailed routing. Each routed
# margin is the most by which the final stage read one of the 50 worst
# endpoints better than sign-off, on the five layouts measured, plus 1 ps
# and rounded up (make timing-scatter). That was 8.18 ps for setup, on long
# broadcast and spine nets whose capacitance the flow's extraction reads
# about 15% below sign-off's, and 3.20 ps for hold, from scan_in[5] into
# the ingress, which give 9.2 and 4.2 ps. The margins before routing stay as
# the trial runs set them, since routing and the routed hold repair move the
# same endpoints by up to 40 ps. A global route hold margin just under 0
# stops the padding of ends that meet hold.
set setup_margin 10
set hold_margin 8
set groute_hold_margin -0.1
set routed_setup_margin 9.2
set routed_hold_margin 4.2

# Global routing: share of each layer's tracks held back for detailed
# routing. The upper layers reach no cell pins and need less. With a quarter
# held on every layer the router still finished clean from 196 gcell edges
# over that share, so a fifth is held on M2 to M4.
set routing_adjustment {M2-M4 0.20 M5-M7 0.10}

# fill, in each threshold flavour of the rows
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
