# Compact top level settings

# The compact top takes the top's settings and changes its outline, its
# spine and the partitions' clock delay.
source flow/kspace_engine/config.tcl

# Fixed die of the compact top, in um. The floorplan derives the least die
# from the partitions and the spine below and stops when that no longer fits.
set die_width 476.280
set die_height 174.960

# Spine and channels, in um. The die is as high as two partitions and their
# channel, rounded up to whole rows, and the 16 coil memories fill that
# height in two rows at the die's south and north edges. The 6.96 um gap
# between the rows faces the memories' read data. The centre band runs the
# die's full height between the west and east memory pairs and holds the
# reflection unit, sequencer, broadcast registers, merge and the port
# registers, with the ingress pins at its south end and the egress and ring
# pins at its north end. The pair channels keep the released width, which
# met the top's share of IR drop; 10 um channels placed and routed well in a
# trial but missed that share on the released grid (run 16).
set partition_row_channel 9.5
set partition_spine_channel 5.0
set memory_pair_channel 12.8
set centre_band 37.0
unset spine_edge_strip

# Utilization of the core, which the rows give and which is the spine at
# the top: cells, taps and coil memories. The memories alone fill 57.9% of
# the 221.9 x 175.0 um spine, the placed layout 68.8% and the final layout
# 69.9% (run 19).
set placed_utilization 0.67
set utilization 0.68

# Clock each partition seven buffers, about 100 ps at SS, later than the
# tree does. The window broadcast crosses two memory pairs to reach the
# partitions, about 19 um more than in the released top, and with three
# buffers it missed setup by 64 ps at global route; the paths out of the
# partitions keep over 50 ps with the delay.
set partition_clock_buffers 7
