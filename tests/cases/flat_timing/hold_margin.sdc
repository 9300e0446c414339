# ------------------------------------------------------------------------------
# hold_margin.sdc        Deliberate test bug: 60 ps more hold uncertainty (ps)
# ------------------------------------------------------------------------------

# Read after the top's constraints, this takes every register pair across the
# slice boundaries below zero hold slack at FF (the least is about +21 ps),
# and the flat slack verdict must fail.
set_clock_uncertainty -hold 68 [get_clocks clk_cal]
