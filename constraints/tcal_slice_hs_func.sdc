# ------------------------------------------------------------------------------
# tcal_slice_hs_func.sdc Slice constraints of the 1.25 GHz grade, mission mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock clk_cal
# ------------------------------------------------------------------------------

set cal_period 800

create_clock -name clk_cal -period $cal_period [get_ports clk_cal]
set_clock_uncertainty -setup 27 [get_clocks clk_cal]
set_clock_uncertainty -hold  8  [get_clocks clk_cal]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in mission mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, which every corner uses, so their own
# delays carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_cal]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ------------------------------------------------------------------------------

# Every slice port faces a register of the top over one wire. The top's share
# of the cycle is the delay outside the pin (see the port budget note).
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk_cal]
set top_share 473.0

# Hit stream
set_input_delay  {*}$outside -max $top_share [get_ports {hit_valid* hit_word* hit_mark}]
set_input_delay  {*}$outside -min 0          [get_ports {hit_valid* hit_word* hit_mark}]
set_output_delay {*}$outside -max $top_share [get_ports hit_ready]
set_output_delay {*}$outside -min 0          [get_ports hit_ready]

# Configuration writes
set_input_delay  {*}$outside -max $top_share [get_ports {cfg_valid cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -min 0          [get_ports {cfg_valid cfg_addr* cfg_wdata*}]

# Moment records
set_output_delay {*}$outside -max $top_share [get_ports {mom_valid mom_data* mom_last}]
set_output_delay {*}$outside -min 0          [get_ports {mom_valid mom_data* mom_last}]
set_input_delay  {*}$outside -max $top_share [get_ports mom_ready]
set_input_delay  {*}$outside -min 0          [get_ports mom_ready]

# Table read-back
set_output_delay {*}$outside -max $top_share [get_ports {tbl_valid tbl_data* tbl_last}]
set_output_delay {*}$outside -min 0          [get_ports {tbl_valid tbl_data* tbl_last}]
set_input_delay  {*}$outside -max $top_share [get_ports tbl_ready]
set_input_delay  {*}$outside -min 0          [get_ports tbl_ready]

# Reset from the top's reset pipeline
set_input_delay  {*}$outside -max $top_share [get_ports rst_cal_n]
set_input_delay  {*}$outside -min 0          [get_ports rst_cal_n]

# Scan
set_input_delay  {*}$outside -max $top_share [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0          [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0          [get_ports scan_out*]
