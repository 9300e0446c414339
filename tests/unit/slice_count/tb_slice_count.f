rtl/tcal_pkg.sv
rtl/tcal_clock_gate.sv
rtl/tcal_sram_256x64.sv
tb/models/fakeram_256x64.v
rtl/slice_hit_in.sv
rtl/slice_window.sv
rtl/slice_steer.sv
rtl/slice_bank.sv
tests/unit/slice_count/tb_slice_count.sv
