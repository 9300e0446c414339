# ------------------------------------------------------------------------------
# tcal_top_hs.limits.toml    Calibrator top limits of the 1.25 GHz grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000          # ceiling: twice the planned 15,000 cells of the top's own logic

# ------------------------------------------------------------------------------
# Corners: SS 0.63 V 100 C for setup, FF for hold
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
# Static IR drop: 1.5% of the 2% per rail falls in the top's grid
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 1.5

# ------------------------------------------------------------------------------
# Layers: M1 to M7 for signals, M8 and M9 for supplies
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks by mode: clk_cal at 1.25 GHz in func; shift as in the base grade
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_cal"]
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_rd"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_cal"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_rd"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets by interface; each link's ready has its link's budget
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["ev_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["wb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["rd_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["rd_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

# Scan ports in every mode, and every port in shift
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_cal", "clk_rd"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Throughput and latency of the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_return_ipc"
min    = 16.0

[[goal]]
figure = "bench_ambient_ipc"
min    = 8.0

[[goal]]
figure = "bench_through_latency_cycles"
max    = 3.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze: two columns of four slices around the spine
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 229800
