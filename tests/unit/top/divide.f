../../../rtl/top_divide.sv
tb_top_divide.sv
