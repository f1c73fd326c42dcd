# -----------------------------------------------------------------------------
# clocks.sdc : emtf_top core and link clocks at the mode's periods
# -----------------------------------------------------------------------------

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 50 [get_clocks link_clk]
set_clock_uncertainty -hold  8  [get_clocks link_clk]
