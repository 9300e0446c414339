# ------------------------------------------------------------------------------
# tcal_top_hs_func.sdc   Top constraints of the 1.25 GHz grade, mission mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set cal_period 800
set rd_period  1000

create_clock -name clk_cal -period $cal_period [get_ports clk_cal]
set_clock_uncertainty -setup 27 [get_clocks clk_cal]
set_clock_uncertainty -hold  8  [get_clocks clk_cal]

create_clock -name clk_rd -period $rd_period [get_ports clk_rd]
set_clock_uncertainty -setup 30 [get_clocks clk_rd]
set_clock_uncertainty -hold  8  [get_clocks clk_rd]

# The two clocks are unrelated, but no path runs from one domain to the other
# (the through bus is clk_rd alone, and every chain stays on one clock), so no
# clock group is declared. A path that appeared between them would be timed.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off and the reset synchronizers are in use in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_cal clk_rd}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets on clk_cal, counted from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk_cal]
set cal_other [expr {0.40 * $cal_period}]

# Event link
set_input_delay  {*}$outside -max 400 [get_ports {ev_valid ev_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {ev_valid ev_data*}]
set_output_delay {*}$outside -max 400 [get_ports ev_ready]
set_output_delay {*}$outside -min 0   [get_ports ev_ready]

# Write-back link
set_output_delay {*}$outside -max 445 [get_ports {wb_valid wb_data*}]
set_output_delay {*}$outside -min 0   [get_ports {wb_valid wb_data*}]
set_input_delay  {*}$outside -max 445 [get_ports wb_ready]
set_input_delay  {*}$outside -min 0   [get_ports wb_ready]

# Result link
set_output_delay {*}$outside -max 355 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0   [get_ports {res_valid res_data*}]
set_input_delay  {*}$outside -max 355 [get_ports res_ready]
set_input_delay  {*}$outside -min 0   [get_ports res_ready]

# Reset, test controls and chains 0 to 7
set_input_delay  {*}$outside -max $cal_other [get_ports {rst_cal_n scan_en test_mode scan_in[7:0]}]
set_input_delay  {*}$outside -min 0          [get_ports {rst_cal_n scan_en test_mode scan_in[7:0]}]
set_output_delay {*}$outside -max $cal_other [get_ports {scan_out[7:0]}]
set_output_delay {*}$outside -min 0          [get_ports {scan_out[7:0]}]

# ------------------------------------------------------------------------------
# Port budgets on clk_rd, counted from the mean clock arrival
# ------------------------------------------------------------------------------

set outside  [at_mean_arrival clk_rd]
set rd_other [expr {0.40 * $rd_period}]

# Through bus
set_input_delay  {*}$outside -max 500 [get_ports {rd_in_valid rd_in_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {rd_in_valid rd_in_data*}]
set_output_delay {*}$outside -max 450 [get_ports {rd_out_valid rd_out_data*}]
set_output_delay {*}$outside -min 0   [get_ports {rd_out_valid rd_out_data*}]

# Reset and chains 8 and 9
set_input_delay  {*}$outside -max $rd_other [get_ports {rst_rd_n scan_in[9:8]}]
set_input_delay  {*}$outside -min 0         [get_ports {rst_rd_n scan_in[9:8]}]
set_output_delay {*}$outside -max $rd_other [get_ports {scan_out[9:8]}]
set_output_delay {*}$outside -min 0         [get_ports {scan_out[9:8]}]
