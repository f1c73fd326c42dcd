# -----------------------------------------------------------------------------
# spoil_timing.sdc : uncertainty that no path of the core clock meets
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 2000 [get_clocks core_clk]
set_clock_uncertainty -hold  2000 [get_clocks core_clk]
