# coil_group partition, respin: sign-off configuration

include = "signoff/coil_group.limits.toml"
design = "designs/coil_group_respin.json"

[[mode]]
name = "func"
sdc = ["constraints/coil_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coil_group/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# the coil memories of the top, which the testbench instantiates around the partition
[[macro]]
name = "fakeram_256x128"

# Port budgets of the partition, measured on the routed top against the mean clock arrival at the
# partition's registers: the broadcast window spends most of the cycle in the spine, step_*, weight_*
# and rst_n come from top registers across the spine, and result_* goes to top registers.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "window_load"
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "window_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "step_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "weight_*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "result_valid"
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.49]

# scan shift at 100 MHz: half the period outside on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan flops and chains are added to the placed netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has neither; scan_en holds them in functional mode"


# A metal-only respin of the base's final layout: cells, places, ports, pins
# and outline stay as they are, and the layers listed, V0 and everything
# above M7, keep their wires and vias. Only M1 to M7 and V1 to V6 may change.
[frozen]
start = "build/coil_group/final/final.def"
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

# the respin's build folder of this level, which a trial run may move with -D out=...
[vars]
out = "build/respin/coil_group"

[files]
synth = "$out/synth/synth.v"
def = "$out/final/final.def"
gds = "$out/gds/coil_group.gds"
