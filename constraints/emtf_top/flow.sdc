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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]
source constraints/emtf_top/link.sdc
source constraints/emtf_top/scan.sdc

# Clock domain crossings and resets
source constraints/emtf_top/crossings.sdc

# Scan enable
# Left without case analysis, so that repair sees the functional and the
# shift paths together; it then has the full core period to reach every flop.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
