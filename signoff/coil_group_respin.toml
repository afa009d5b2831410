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

# the respin's build folder of this level, which a trial run may move with -D out=...
[vars]
out = "build/respin/coil_group"

[files]
synth = "$out/synth/synth.v"
def = "$out/final/final.def"
gds = "$out/gds/coil_group.gds"
