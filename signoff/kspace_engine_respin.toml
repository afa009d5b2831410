# kspace_engine top level, respin: sign-off configuration

include = "signoff/kspace_engine.limits.toml"
design = "designs/kspace_engine_respin.json"

[[mode]]
name = "func"
sdc = ["constraints/kspace_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kspace_engine/shift.sdc"]

# the respin's partition, from sign-off's views of its routed layout and its GDS
[[macro]]
name = "coil_group"
lef = "build/respin/coil_group/signoff_views/coil_group.lef"
gds = "build/respin/coil_group/gds/coil_group.gds"
lib = { slow = "build/respin/coil_group/signoff_views/coil_group_SS.lib", typical = "build/respin/coil_group/signoff_views/coil_group_TT.lib", fast = "build/respin/coil_group/signoff_views/coil_group_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Ports that the specification gives no budget: each ready takes the budget
# of its stream, as the scan ports take those of the streams and chain 7 that
# of the ring. In shift every port has half the 100 MHz period.
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# a neighbour's buffer drives each input, and each output loads a neighbour's gate
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan flops and the top's own chains are added to the placed netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

# test_mode stands in the fixed port list, and no logic of the design reads
# it: every clock gate takes scan_en as its test enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "port kept for the test interface; the clock gates' test enable is scan_en"

# Crossings between clk and ring_clk, all in the ring node, and the two
# reset inputs. Every synchronizer is an instance of the two-flop
# synchronizer wrapper, and every reset synchronizer of the reset wrapper.
# In the respin's layout the sticky bit lanes_starved and both stages of its
# synchronizer are spare flops, which keep their spare names: the sticky bit
# spare_3_7_1_flop0 and the first stage spare_3_7_1_flop1, named below, and
# the second stage spare_3_7_0_flop1, which the synchroniser scheme finds
# behind the first. The spare check compares these names with the roles in
# the change's list of used spares. No other spare flop takes part in a
# crossing, since every unused spare holds its data input tied.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.weights_valid", "u_sequencer.lanes_waiting", "u_ring.u_status.block_error", "u_ring.u_status.rowset_dropped", "spare_3_7_1_flop0"]
to = ["u_ring.u_status_sync.first", "spare_3_7_1_flop1"]
reason = "STATUS bits held in the clk domain, read on the ring side through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_status.acknowledge"]
to = ["u_ring.u_acknowledge_sync.first"]
reason = "acknowledge of the four-phase STATUS write handshake, back to the ring side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset"]
to = ["u_ring.u_clk_reset_sync.first"]
reason = "the clk domain's reset, seen on the ring side so that STATUS accesses answer clk in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
to = ["u_ring.u_status.u_request_sync.first"]
reason = "request of the four-phase STATUS write handshake, into the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.clear_mask"]
to = ["u_ring.u_status.block_error", "u_ring.u_status.rowset_dropped", "spare_3_7_1_flop0"]
gated_by = ["u_ring.u_status.u_request_sync.q"]
reason = "write-1-to-clear mask, held still from the accepted write until the next one, read only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first"]
modes = ["func"]
reason = "asynchronous reset of the clk domain, into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first"]
modes = ["func"]
reason = "asynchronous reset of the ring_clk domain, into its reset synchronizer"

# unreachable default arm
[[coverage.exclude]]
module = "stream_ingress"
text = ["default: state_next = HEADER;"]
reason = "the block state holds only its five named codes after reset, so no input reaches the default arm of the next-state case"


# A metal-only respin of the base's final layout: cells, places, ports, pins
# and outline stay as they are, and the layers listed, V0 and everything
# above M7, keep their wires and vias. Only M1 to M7 and V1 to V6 may change.
[frozen]
start = "build/kspace_engine/final/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the respin may change only M1 to M7 and the vias between them; its change rewires spare cells placed in the base"

# the respin's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/respin/kspace_engine/synth/synth.v"
def = "build/respin/kspace_engine/final/final.def"
gds = "build/respin/kspace_engine/gds/kspace_engine.gds"
