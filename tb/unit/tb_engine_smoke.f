rtl/lib/kspace_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/synchronizer.sv
rtl/lib/reset_sync.sv
rtl/top/coil_memory.sv
rtl/top/sequencer.sv
rtl/top/reflection_unit.sv
rtl/top/ingress_skid.sv
rtl/top/stream_ingress.sv
rtl/top/egress_assembly.sv
rtl/top/egress_fifo.sv
rtl/top/merge_egress.sv
rtl/top/ring_status.sv
rtl/top/ring_node.sv
rtl/top/kspace_engine.sv
rtl/group/weight_memory.sv
rtl/group/weight_path.sv
rtl/group/window_register.sv
rtl/group/booth_encoder.sv
rtl/group/booth_rows.sv
rtl/group/carry_save_adder.sv
rtl/group/partial_product_tree.sv
rtl/group/mac_lane.sv
rtl/group/round_saturate.sv
rtl/group/group_control.sv
rtl/group/coil_group.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/unit/tb_engine_smoke.sv
