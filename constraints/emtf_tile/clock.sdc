# -----------------------------------------------------------------------------
# clock.sdc : emtf_tile core clock at the mode's period
# -----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
