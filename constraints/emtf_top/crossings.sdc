# -----------------------------------------------------------------------------
# crossings.sdc : bounds between the asynchronous core and link clocks
# -----------------------------------------------------------------------------

# Link to core
# Gray pointers and counts reach two-flop synchronizers, and the words that
# they qualify are held while the pointer crosses, so one core period bounds
# every path and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Core to link
# The same holds for the release count, the reset handshake and the track
# FIFO, bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Reset pins
# Both resets assert asynchronously and are released through reset_sync, so
# a path from the pin needs only a bound of one period of its own clock.
# The input delays only make the pins timed; the bounds below set the paths.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock link_clk [get_ports link_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports link_rst_n] $link_period
set_false_path -hold -from [get_ports link_rst_n]
