rtl/lib/kspace_pkg.sv
rtl/lib/clock_gate.sv
rtl/top/coil_memory.sv
rtl/top/sequencer.sv
rtl/top/reflection_unit.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/unit/tb_window_path.sv
