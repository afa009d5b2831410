rtl/lib/kspace_pkg.sv
rtl/lib/synchronizer.sv
rtl/lib/reset_sync.sv
rtl/lib/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/top/ring_status.sv
rtl/top/ring_node.sv
tb/unit/tb_ring.sv
