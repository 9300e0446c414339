# ------------------------------------------------------------------------------
# hold_margin.sdc        Deliberate test bug: 50 ps more hold uncertainty (ns)
# ------------------------------------------------------------------------------

# With this read after the sign-off's constraints, every new scan link of the
# slice misses hold at FF, and the ECO link timing must fail.
set_clock_uncertainty -hold 0.058 [get_clocks clk_cal]
