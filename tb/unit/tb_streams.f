rtl/lib/kspace_pkg.sv
rtl/lib/synchronizer.sv
rtl/lib/reset_sync.sv
rtl/lib/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/top/ingress_skid.sv
rtl/top/stream_ingress.sv
rtl/top/egress_fifo.sv
rtl/top/egress_assembly.sv
rtl/top/merge_egress.sv
tb/unit/tb_streams.sv
