// ------------------------------------------------------------------------------
// divide.f               Sources of the divider testbench
// ------------------------------------------------------------------------------
../../../rtl/top_divide.sv
tb_top_divide.sv
