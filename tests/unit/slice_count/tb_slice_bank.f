rtl/tcal_clock_gate.sv
rtl/tcal_sram_256x64.sv
tb/models/fakeram_256x64.v
rtl/slice_bank.sv
tests/unit/slice_count/tb_slice_bank.sv
