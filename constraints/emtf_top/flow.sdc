# -----------------------------------------------------------------------------
# flow.sdc : emtf_top implementation constraints, both modes at once
# -----------------------------------------------------------------------------

# Clocks
set core_period 831.6
set link_period 1663.3
source constraints/emtf_top/clocks.sdc

# Drivers, loads and derates
source constraints/emtf_top/electrical.sdc
source constraints/common/derate.sdc
source constraints/emtf_top/macros.sdc

# Port budgets
# The flow keeps 10 ps of hold inside the port budgets. Each budget counts
# from the register whose clock arrives nearest the mean at every corner
# loaded; the flow loads the slow and fast corners at once and sign-off one
# at a time, so the two pick different registers. In run emtf_top_12 the
# flow's core_clk reference arrived 3.3 ps after sign-off's at SS, and
# sign-off read hold from scan_in[47] at -0.05 ps where the flow read
# +3.3 ps. At that layout 11 input ports had under 10 ps of hold at FF.
set port_hold_margin 10
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]
source constraints/emtf_top/link.sdc
source constraints/emtf_top/scan.sdc

# Clock domain crossings and resets
source constraints/emtf_top/crossings.sdc

# Scan enable
# It is held at 0 in func and changes only in shift, so the flow bounds its
# paths by the shift period rather than the core period; hold stays checked.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_max_delay 10000.0 -from [get_ports scan_en]
