# ------------------------------------------------------------------------------
# tcal_slice_hs.limits.toml  Column-group slice limits of the 1.25 GHz grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000          # ceiling: twice the planned 25,000 cells of one slice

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
# Static IR drop: 0.5% of the 2% per rail falls inside the slice
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 0.5

# SRAM power for the drop: the specification's 3 and 5 mW at 1.125 GHz, scaled
# to 1.25 GHz
[power]
macro_mw = { fakeram_256x64 = 3.34, fakeram7_64x256 = 5.56 }

# ------------------------------------------------------------------------------
# Layers: M1 to M6 for signals and supplies
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks by mode: clk_cal at 1.25 GHz in func; shift as in the base grade
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_cal"]
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_cal"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Throughput of the workload run, increments per cycle
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_return_ipc"
min    = 2.0

[[goal]]
figure = "bench_ambient_ipc"
min    = 1.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze: cells and macros at 46% of the core
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 23450
